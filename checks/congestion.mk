# congestion maps of the global routes, read from the guide files

CONGESTION_ADJUSTMENT ?= 0.15
ccp_view_CONGESTION_LAYERS := M2-M5
ccp_top_CONGESTION_LAYERS := M2-M7
ccp_top_CONGESTION_LEFS := build/ccp_view/ccp_view.lef

build/ccp_top/6_route.congestion.png: $(ccp_top_CONGESTION_LEFS)

# the routing stage writes the guides of its first global route
build/%/6_route.guide: build/%/6_route.odb
	@test -s $@ || { echo "$@ is missing"; exit 1; }

build/%/6_route.congestion.png: build/%/6_route.guide build/%/5_cts.def checks/congestion_map.py $(TECH_LEF) $(MACRO_LEFS)
	@rm -f $@
	@python3 checks/congestion_map.py build/$*/6_route.guide build/$*/5_cts.def $@ \
	  --layers $($*_CONGESTION_LAYERS) --adjustment $(CONGESTION_ADJUSTMENT) --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(MACRO_LEFS) $($*_CONGESTION_LEFS),--lef $(lef)) > $(@:.png=.log) 2>&1 \
	  || { cat $(@:.png=.log); rm -f $@; exit 1; }
	@cat $(@:.png=.log)
