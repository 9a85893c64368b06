# Release 1.3 layout: the STATUS fix in spare cells of the routed 1.2 top, in metal and vias alone.
# The tile is that of 1.2.

STATUS_SETTINGS := flow/status/settings.tcl flow/spares/settings.tcl flow/spares/procs.tcl flow/top/settings.tcl \
  $(COMMON_TCL)
STATUS_SYNTH_STAMP := $(call stamp,$(STATUS)/stamps/synth,\
  $(TOP_RTL) $(ECO_PATCHES) $(STATUS_PATCHES) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(STATUS_TOP_RTL) $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE))
STATUS_REWIRE_STAMP := $(call stamp,$(STATUS)/stamps/rewire,flow/status/rewire.tcl $(STATUS_SETTINGS),)
STATUS_ROUTE_STAMP := $(call stamp,$(STATUS)/stamps/route,\
  flow/status/route.tcl flow/status/splice_nets.py flow/spares/splice_def.py tools/route_hooks.tcl $(STATUS_SETTINGS),)
STATUS_FINISH_STAMP := $(call stamp,$(STATUS)/stamps/finish,flow/status/finish.tcl $(STATUS_SETTINGS),)
STATUS_GDS_STAMP := $(call stamp,$(STATUS)/stamps/gds,flow/top/merge_gds.py,$(CELL_GDS))
status_files = BLOCK_LEFS='$(MACRO_LEFS) $(SPARE_TILE_LEF)'

.PHONY: status-synth status-rewire status-route status-finish status-gds signoff-status
status-synth: $(STATUS)/1_synth.v
status-rewire: $(STATUS)/1_rewire.odb
status-route: $(STATUS)/2_route.def
status-finish: $(STATUS)/6_final.odb
status-gds: $(STATUS)/6_final.gds

# Synthesis of the patched copy with the settings of the 1.0 top, for the equivalence check
$(STATUS)/1_synth.v: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(STATUS)/1_synth.v: $(STATUS_SYNTH_STAMP) | $(STATUS_SRC)/applied
	@mkdir -p $(@D)
	rm -rf $(STATUS)/1_synth.stages $(STATUS)/1_synth.record.json
	$(call synth_run,tiu,$(STATUS_TOP_RTL),$(TOP_SDC),tiu_tile,$@)

$(STATUS)/1_rewire.odb $(STATUS)/1_rewire.def $(STATUS)/1_rewire.nets &: $(SPARE_TOP)/6_final.odb $(STATUS_REWIRE_STAMP)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$(STATUS)/1_rewire FIX_PLAN=$(STATUS)/1_rewire.nets \
	  $(call pnr_run,flow/status/rewire.tcl,$(STATUS)/1_rewire.log)

$(STATUS)/2_route.def: $(STATUS)/1_rewire.odb $(STATUS)/1_rewire.def $(STATUS)/1_rewire.nets $(STATUS_ROUTE_STAMP)
	STAGE_IN=$< STAGE_OUT=$(STATUS)/2_route $(call pnr_run,flow/status/route.tcl,$(STATUS)/2_route.log)
	python3 flow/status/splice_nets.py --rewired $(STATUS)/1_rewire.def --routed $(STATUS)/2_route.ties.def \
	  --nets $(STATUS)/2_route.ties.nets --out $(STATUS)/2_route.ties_spliced.def
	python3 flow/status/splice_nets.py --rewired $(STATUS)/2_route.ties_spliced.def --routed $(STATUS)/2_route.nets.def \
	  --nets $(STATUS)/2_route.nets.nets --out $@

$(STATUS)/6_final.odb $(STATUS)/6_final.def $(STATUS)/6_final.v &: $(STATUS)/2_route.def $(SPARE_TILE_LEF) \
    $(STATUS_FINISH_STAMP)
	STAGE_IN=$< STAGE_OUT=$(STATUS)/6_final $(status_files) \
	  $(call pnr_run,flow/status/finish.tcl,$(STATUS)/6_final.log)

# The same merge as the 1.2 top, with the 1.2 tile
$(STATUS)/6_final.gds: $(STATUS)/6_final.def $(SPARE_TILE)/6_final.gds $(SPARE_TILE_LEF) $(STATUS_GDS_STAMP)
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd layout_def=$< -rd top=tiu \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  -rd cells='$(CELL_GDS)' \
	  -rd blocks='tiu_tile=$(SPARE_TILE)/6_final.gds' -rd abstract='fakeram_256x128 fakeregfile_64x64' -rd out=$@

signoff-status: $(STATUS)/1_synth.v $(STATUS)/6_final.def $(STATUS)/6_final.gds
	$(SIGNOFF) run signoff/tiu_status.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tiu_status

# Picture of the fix for the run record: the top's west end with the taken spares, the changed
# registers and the wires of the nets routed again
STATUS_REGISTERS := u_csr.status[0]$$_DFF_P_ u_csr.status[2]$$_DFF_P_ u_record_fill.record_accepted$$_SDFF_PP0_ \
  $(foreach bit,0 1 2 3 4,u_ray_buffer.load_index[$(bit)]$$_SDFF_PP0_)
.PHONY: status-picture
status-picture: runs/tiu_status/status_fix.png
runs/tiu_status/status_fix.png: $(STATUS)/6_final.def $(STATUS)/1_rewire.nets flow/status/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/status/picture.py -rd def_path=$< -rd lefs='$(CELL_LEFS) $(MACRO_LEFS) $(SPARE_TILE_LEF)' \
	  -rd nets=$(STATUS)/1_rewire.nets -rd window='0 100 45 145' -rd registers='$(STATUS_REGISTERS)' \
	  -rd out=$@ -rd pixels=600
