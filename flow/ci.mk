# CI OF THE TOP
# The top's synthesis and floorplan run on placement-based views of the
# partition, so that CI needs no routed partition.
CI_RX_VIEWS := build/ci/rx_views
CI_TOP_BUILD := build/ci/prx_top_flow

.PHONY: ci-top ci-top-views ci-top-floorplan ci-top-early
ci: ci-top
ci-top: ci-top-floorplan ci-top-early

ci-top-views: $(RX_BUILD)/3_2_place.odb
	mkdir -p $(CI_RX_VIEWS) $(RX_BUILD)/logs
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CI_RX_VIEWS) TIMING_VIEW=1 $(OPENROAD) flow/scripts/rx_ci_views.tcl \
	        > $(RX_BUILD)/logs/ci_views_$$corner.log 2>&1 || { tail -20 $(RX_BUILD)/logs/ci_views_$$corner.log; exit 1; }; \
	done

ci-top-floorplan: ci-top-views
	$(MAKE) -f flow/prx_top.mk FLOW_HOME=$(FLOW_HOME) PRX_RX_VIEWS=$(CI_RX_VIEWS) PRX_TOP_BUILD=$(CI_TOP_BUILD) \
	    $(CI_TOP_BUILD)/prx_top_floorplan.odb
	CHECK_ODB=$(CI_TOP_BUILD)/prx_top_floorplan.odb $(OPENROAD) flow/check_top_floorplan.tcl

ci-top-early: ci-top-floorplan
	signoff run signoff/prx_top.toml --early $(CI_TOP_BUILD)/synth/prx_top.v --out build/ci/prx_top.early
