# the routing session of the broadcast change, in laypnr on the edited DEF

$(BROADCAST_SESSION_DEF): $(BROADCAST_STAMPS)/route.md5
	@mkdir -p $(BROADCAST_ROUTE_WORK)
	$(BROADCAST_ROUTE_ENV) $(LAYPNR) -exit -no_init -threads $(BROADCAST_ROUTE_THREADS) broadcast/eco_route.tcl \
	  > $(BROADCAST_ROUTE_WORK)/route.log 2>&1 || (tail -20 $(BROADCAST_ROUTE_WORK)/route.log; exit 1)
	grep "^eco route" $(BROADCAST_ROUTE_WORK)/route.log
