# WHOLE SIGN-OFF
# Every level from its sources to its sign-off, then the project's own
# checks. -k carries on past a failure, so one run shows every miss.
.PHONY: signoff top-signoff
signoff:
	$(MAKE) -k rx-signoff top-signoff checks check-scan

top-signoff: $(PRX_TOP_BUILD)/final/prx_top.gds
	signoff run signoff/prx_top.toml -j 8 --out build/signoff/prx_top
