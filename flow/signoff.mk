# WHOLE SIGN-OFF
# Every level from its sources to its sign-off, then the project's own
# checks. -k carries on past a failure, so one run shows every miss. The levels
# and checks run one after another (-j1): the checks read both levels' sign-off
# results, and the flow's synthesis steps must not overlap.
.PHONY: signoff top-signoff
signoff:
	$(MAKE) -j1 -k rx-signoff top-signoff checks check-scan

top-signoff: $(PRX_TOP_BUILD)/final/prx_top.gds
	signoff run signoff/prx_top.toml -j 8 --out build/signoff/prx_top
