# WHOLE SIGN-OFF
# Every level from its sources to its sign-off, then the project's own
# checks. -k carries on past a failure, so one run shows every miss.
# The partition's sign-off runs beside the top's flow (-j2): the top's
# synthesis waits for the partition's views, so the flow's synthesis steps
# never overlap, and each calls the flow's make with -j1, since its two
# synthesis steps must run in order. The top's sign-off and the checks then run one after
# another (-j1), since the checks read both levels' sign-off results.
.PHONY: signoff top-signoff
signoff:
	status=0; \
	$(MAKE) -j2 -k rx-signoff $(PRX_TOP_BUILD)/final/prx_top.gds || status=1; \
	$(MAKE) -j1 -k top-signoff checks check-scan || status=1; \
	exit $$status

top-signoff: $(PRX_TOP_BUILD)/final/prx_top.gds
	signoff run signoff/prx_top.toml -j 12 --out build/signoff/prx_top
