FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

flow_dir := build/flow
grade_dir := build/grade
tile := $(flow_dir)/dfly_tile
row := $(flow_dir)/dfly_row
views := $(tile)/views

stamp := flow/stamp.sh
openroad := openroad -no_splash -exit
python_odb := openroad -python -no_splash -exit
dont_use := DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*"

include flow/dfly_tile.mk flow/dfly_row.mk

row_rtl := $(wildcard rtl/dfly_pkg.sv) $(filter-out rtl/dfly_pkg.sv,$(sort $(wildcard rtl/*.sv)))
tile_rtl := $(filter-out rtl/dfly_row.sv rtl/row_%.sv,$(row_rtl))
dfly_tile_rtl := $(tile_rtl)
dfly_row_rtl := $(row_rtl)

# each level's OpenROAD environment; the row reads the tile's view at the slow corner, and its repairs may
# also use SLVT cells
level_env = THREADS=$(FLOW_THREADS) GRADE_DIR=$(grade_dir) CORNER=SS PYTHONPATH=flow/python LEVEL=$(1) \
  SDC=constraints/$(1).flow.sdc \
  $(if $(filter dfly_row,$(1)),EXTRA_LIBS="$(views)/dfly_tile_SS.lib $$(cat $(grade_dir)/libs_SLVT_SS.txt)" \
    EXTRA_CORNER_LIBS="$(views)/dfly_tile_CORNER.lib $(grade_dir)/libs_SLVT_CORNER.txt")

common_inputs := flow/openroad/load.tcl constraints/grade.sdc
# The row top reads the tile's abstract and its timing views at every stage, so their content joins each of the
# row's stamps, and make waits for them only by order: their dates alone redo nothing.
tile_views := $(views)/dfly_tile.lef $(views)/dfly_tile_SS.lib $(views)/dfly_tile_TT.lib $(views)/dfly_tile_FF.lib
level_views = $(if $(filter dfly_row,$(1)),$(tile_views))
global_inputs = $(common_inputs) $(call level_views,$(1)) flow/openroad/global_place.tcl constraints/$(1).flow.sdc \
  constraints/$(1).ports.sdc
detail_inputs = $(common_inputs) $(call level_views,$(1)) flow/openroad/detail_place.tcl flow/openroad/report.tcl flow/python/fences.py \
  flow/python/scan_stitch.py flow/python/scan_enable_tree.py \
  constraints/$(1).flow.sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).ports.sdc

.PHONY: grade synth-tile floorplan-tile place-tile synth-row floorplan-row place-row FORCE
FORCE:
.SECONDARY:

# grade
grade: $(grade_dir)/SS.sdc

$(grade_dir)/grade.stamp: FORCE
	@$(stamp) $@ flow/grade/grade.py $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib)

$(grade_dir)/SS.sdc: $(grade_dir)/grade.stamp
	python3 flow/grade/grade.py --out $(grade_dir)

# synthesis
synth-tile: $(tile)/synth.v
synth-row: $(row)/synth.v

$(flow_dir)/%/synth.stamp: FORCE
	@STAMP_VALUES="$($*_synth)" $(stamp) $@ $($*_rtl) flow/yosys/synth.tcl flow/yosys/enable_reset_map.v

$(flow_dir)/%/synth.v: $(flow_dir)/%/synth.stamp $(grade_dir)/SS.sdc
	env $($*_synth) LEVEL=$* OUT_DIR=$(@D) GRADE_DIR=$(grade_dir) THREADS=$(FLOW_THREADS) TMPDIR=/tmp RTL="$($*_rtl)" \
	  yosys -q -l $(@D)/synth.log -c flow/yosys/synth.tcl > /dev/null
	python3 flow/yosys/synth_stat.py $(@D)/synth_stat.json $(@D)/synth_stat.txt $*

# tile floorplan: size, scan flops, macros and pins, taps and grid
floorplan-tile: $(tile)/floorplan.odb

$(tile)/floorplan.stamp: FORCE
	@STAMP_VALUES="$(dfly_tile_floorplan)" $(stamp) $@ $(common_inputs) flow/openroad/tile_floorplan.tcl \
	  flow/openroad/tile_pdn.tcl flow/python/scan_replace.py flow/python/tile_floorplan.py flow/python/pins.py \
	  constraints/dfly_tile.flow.sdc constraints/dfly_tile.ports.sdc

$(tile)/floorplan.odb: $(tile)/synth.v $(tile)/floorplan.stamp
	env $(call level_env,dfly_tile) $(dfly_tile_floorplan) SYNTH_V=$< OUT_ODB=$(@D)/2_1_init.odb \
	  $(openroad) -log $(@D)/2_1_init.log flow/openroad/tile_floorplan.tcl > /dev/null
	env $(call level_env,dfly_tile) $(python_odb) flow/python/scan_replace.py $(@D)/2_1_init.odb $(@D)/2_2_scan.odb \
	  $(@D)/scan_replace.txt
	env $(call level_env,dfly_tile) $(dfly_tile_floorplan) $(python_odb) flow/python/tile_floorplan.py \
	  $(@D)/2_2_scan.odb $(@D)/2_3_macros.odb
	env $(call level_env,dfly_tile) $(dfly_tile_floorplan) IN_ODB=$(@D)/2_3_macros.odb OUT_ODB=$@ \
	  $(openroad) -log $(@D)/2_4_pdn.log flow/openroad/tile_pdn.tcl > /dev/null

# tile views for the row from the routed tile: abstract LEF, netlist, and Liberty and SPEF one corner a session
.PHONY: flow-views-tile
flow-views-tile: $(views)/dfly_tile_SS.lib

$(views)/dfly_tile_SS.lib: $(tile)/final.odb $(common_inputs) flow/openroad/abstract.tcl \
  constraints/dfly_tile.abstract.sdc constraints/dfly_tile.ports.sdc
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  env $(call level_env,dfly_tile) CORNER=$$corner SDC=constraints/dfly_tile.abstract.sdc IN_ODB=$< \
	    OUT_LIB=$(@D)/dfly_tile_$$corner.lib OUT_SPEF=$(@D)/dfly_tile_$$corner.spef \
	    $$([ $$corner = SS ] && echo OUT_LEF=$(@D)/dfly_tile.lef OUT_VERILOG=$(@D)/dfly_tile.v) \
	    $(openroad) -log $(@D)/abstract_$$corner.log flow/openroad/abstract.tcl > /dev/null || exit 1; \
	done

# row floorplan: outline from the tile, scan flops, tiles, pins and regions, taps and grid
floorplan-row: $(row)/floorplan.odb

$(row)/floorplan.stamp: FORCE
	@STAMP_VALUES="$(dfly_row_floorplan)" $(stamp) $@ $(common_inputs) $(tile_views) flow/openroad/row_floorplan.tcl \
	  flow/openroad/row_pdn.tcl flow/python/scan_replace.py flow/python/row_floorplan.py flow/python/pins.py \
	  constraints/dfly_row.flow.sdc constraints/dfly_row.ports.sdc

$(row)/floorplan.stamp $(row)/global.stamp $(row)/detail.stamp $(row)/cts.stamp $(row)/hold.stamp \
  $(row)/grt.stamp: | $(views)/dfly_tile_SS.lib

$(row)/floorplan.odb: $(row)/synth.v $(row)/floorplan.stamp
	env $(call level_env,dfly_row) $(dfly_row_floorplan) SYNTH_V=$< TILE_LEF=$(views)/dfly_tile.lef \
	  OUT_ODB=$(@D)/2_1_init.odb $(openroad) -log $(@D)/2_1_init.log flow/openroad/row_floorplan.tcl > /dev/null
	env $(call level_env,dfly_row) $(python_odb) flow/python/scan_replace.py $(@D)/2_1_init.odb $(@D)/2_2_scan.odb \
	  $(@D)/scan_replace.txt
	env $(call level_env,dfly_row) $(dfly_row_floorplan) $(python_odb) flow/python/row_floorplan.py \
	  $(@D)/2_2_scan.odb $(@D)/2_3_tiles.odb
	env $(call level_env,dfly_row) $(dfly_row_floorplan) IN_ODB=$(@D)/2_3_tiles.odb OUT_ODB=$@ \
	  $(openroad) -log $(@D)/2_4_pdn.log flow/openroad/row_pdn.tcl > /dev/null

# sign-off's power sources at the row's bump sites, read from the floorplan's M9 straps; the committed copy
# must match the floorplan
.PHONY: check-bumps
$(row)/bumps.toml: $(row)/floorplan.odb flow/python/bump_sources.py
	$(python_odb) flow/python/bump_sources.py $< $@

check-bumps: $(row)/bumps.toml
	cmp $< signoff/dfly_row.bumps.toml || \
	  { echo "signoff/dfly_row.bumps.toml differs from the bump sites of $(row)/floorplan.odb"; exit 1; }

# placement of either level: global, fences, scan chains and the scan_en tree, port buffers and repair,
# legal, then both modes at SS
place-tile: $(tile)/place.odb
place-row: $(row)/place.odb

$(flow_dir)/%/global.stamp: FORCE
	@STAMP_VALUES="$($*_global)" $(stamp) $@ $(call global_inputs,$*)

$(flow_dir)/%/detail.stamp: FORCE
	@STAMP_VALUES="$($*_place)" $(stamp) $@ $(call detail_inputs,$*)

$(flow_dir)/%/3_1_global.odb: $(flow_dir)/%/floorplan.odb $(flow_dir)/%/global.stamp
	env $(call level_env,$*) $($*_global) $(dont_use) IN_ODB=$< OUT_ODB=$@ \
	  $(openroad) -log $(@D)/3_1_global.log flow/openroad/global_place.tcl > /dev/null

$(flow_dir)/%/place.odb: $(flow_dir)/%/3_1_global.odb $(flow_dir)/%/detail.stamp
	env $(call level_env,$*) $($*_place) $(python_odb) flow/python/fences.py $< $(@D)/3_2_fenced.odb
	env $(call level_env,$*) $($*_place) $(python_odb) flow/python/scan_stitch.py $(@D)/3_2_fenced.odb \
	  $(@D)/3_3_scan.odb $(@D)/scan_chains.txt
	env $(call level_env,$*) $($*_place) $(python_odb) flow/python/scan_enable_tree.py $(@D)/3_3_scan.odb \
	  $(@D)/3_4_scan_enable.odb
	env $(call level_env,$*) $($*_place) $(dont_use) IN_ODB=$(@D)/3_4_scan_enable.odb OUT_ODB=$@ \
	  $(openroad) -log $(@D)/3_5_detail.log flow/openroad/detail_place.tcl > /dev/null
	for mode in func shift; do \
	  env $(call level_env,$*) MODE=$$mode SDC=constraints/$*.$$mode.sdc IN_ODB=$@ PATHS=20 \
	    $(openroad) -log $(@D)/place_$$mode.rpt flow/openroad/report.tcl > /dev/null || exit 1; \
	done

# after placement: clock tree with its repair, global and detailed routing, fill, GDS and the final timing,
# each stage saving its database and writing its figures to reports/
.PHONY: cts-tile route-tile final-tile cts-row route-row final-row

cts-tile: $(tile)/cts.odb
route-tile: $(tile)/route.odb
final-tile: $(tile)/final.gds $(views)/dfly_tile_SS.lib $(tile)/reports/final.txt
cts-row: $(row)/cts.odb
route-row: $(row)/route.odb
final-row: $(row)/final.gds $(row)/reports/final.txt

kit := $(FLOW_HOME)/platforms/asap7
post_inputs = $(common_inputs) $(call level_views,$(1)) flow/openroad/load_corners.tcl \
  constraints/$(1).flow.sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).ports.sdc

# figures of a stage in both modes, both corners in one session: level, stage, parasitics
stage_report = mkdir -p $(flow_dir)/$(1)/reports; \
  for mode in func shift; do \
    env $(call level_env,$(1)) CORNERS="SS FF" MODE=$$mode SDC=constraints/$(1).$$mode.sdc STAGE=$(2) PARASITICS=$(3) \
      IN_ODB=$(flow_dir)/$(1)/$(2).odb OUT=$(flow_dir)/$(1)/reports/$(2)_$$mode.txt \
      $(openroad) -log $(flow_dir)/$(1)/reports/$(2)_$$mode.log flow/openroad/stage_report.tcl > /dev/null || exit 1; \
  done

# the row top builds its tree around the tiles' own insertion delay, and repairs setup on it in a stage of its
# own; the tile repairs setup in its tree stage
cts_script = $(if $(filter dfly_row,$(1)),flow/openroad/row_cts.tcl,flow/openroad/cts.tcl)
cts_inputs = $(call cts_script,$(1)) $(if $(filter dfly_row,$(1)),flow/openroad/row_regions.tcl,flow/openroad/clock_slew.tcl)
cts_values = $($(1)_cts) $(if $(filter dfly_row,$(1)),,$($(1)_setup))

$(flow_dir)/%/cts.stamp: FORCE
	@STAMP_VALUES="$(call cts_values,$*)" $(stamp) $@ $(call post_inputs,$*) $(call cts_inputs,$*)

$(flow_dir)/%/hold.stamp: FORCE
	@STAMP_VALUES="$($*_hold) $($*_setup)" $(stamp) $@ $(call post_inputs,$*) flow/openroad/hold.tcl

$(flow_dir)/%/4_1_tree.odb: $(flow_dir)/%/place.odb $(flow_dir)/%/cts.stamp
	env $(call level_env,$*) CORNERS="SS FF" $($*_cts) $($*_setup) $(dont_use) IN_ODB=$< OUT_ODB=$@ \
	  $(openroad) -log $(@D)/4_1_tree.log $(call cts_script,$*) > /dev/null

define hold_recipe
	env $(call level_env,$(1)) CORNERS="SS FF" $($(1)_hold) $($(1)_setup) $(dont_use) IN_ODB=$< OUT_ODB=$@ \
	  $(openroad) -log $(@D)/4_3_hold.log flow/openroad/hold.tcl > /dev/null
	$(call stage_report,$(1),cts,placement)
endef

$(flow_dir)/%/cts.odb: $(flow_dir)/%/4_1_tree.odb $(flow_dir)/%/hold.stamp
	$(call hold_recipe,$*)

$(row)/setup.stamp: FORCE
	@STAMP_VALUES="$(dfly_row_cts) $(dfly_row_setup)" $(stamp) $@ $(call post_inputs,dfly_row) \
	  flow/openroad/row_setup.tcl flow/openroad/row_regions.tcl

$(row)/4_2_setup.odb: $(row)/4_1_tree.odb $(row)/setup.stamp
	env $(call level_env,dfly_row) CORNERS="SS FF" $(dfly_row_cts) $(dfly_row_setup) $(dont_use) IN_ODB=$< \
	  OUT_ODB=$@ $(openroad) -log $(@D)/4_2_setup.log flow/openroad/row_setup.tcl > /dev/null

$(row)/cts.odb: $(row)/4_2_setup.odb $(row)/hold.stamp
	$(call hold_recipe,dfly_row)

$(flow_dir)/%/grt.stamp: FORCE
	@STAMP_VALUES="$($*_route) $($*_setup) $($*_hold)" $(stamp) $@ $(call post_inputs,$*) flow/openroad/global_route.tcl

$(flow_dir)/%/grt.odb: $(flow_dir)/%/cts.odb $(flow_dir)/%/grt.stamp
	mkdir -p $(@D)/reports
	env $(call level_env,$*) CORNERS="SS FF" $($*_route) $($*_setup) $($*_hold) $(dont_use) IN_ODB=$< OUT_ODB=$@ \
	  CONGESTION_REPORT=$(@D)/reports/congestion.rpt \
	  $(openroad) -log $(@D)/5_1_grt.log flow/openroad/global_route.tcl > /dev/null
	$(call stage_report,$*,grt,global_routing)
	grep -E "^Total|GRT-0096|GRT-0018" $(@D)/5_1_grt.log > $(@D)/reports/grt_overflow.txt

$(flow_dir)/%/route.stamp: FORCE
	@STAMP_VALUES="$($*_route)" $(stamp) $@ flow/openroad/detail_route.tcl

$(flow_dir)/%/route.odb: $(flow_dir)/%/grt.odb $(flow_dir)/%/route.stamp
	env THREADS=$(FLOW_THREADS) $($*_route) IN_ODB=$< OUT_ODB=$@ DRC_REPORT=$(@D)/reports/route_drc.rpt \
	  $(openroad) -log $(@D)/5_2_route.log flow/openroad/detail_route.tcl > /dev/null
	grep -E "DRT-0199|ANT-0002|antenna" $(@D)/5_2_route.log | tail -3 > $(@D)/reports/route_drc.txt

$(flow_dir)/%/final.stamp: FORCE
	@STAMP_VALUES="$($*_finish)" $(stamp) $@ flow/openroad/finish.tcl

# ECO of a routed level on its extracted parasitics: slew, hold at both corners, and only the changed nets routed
# again
.PHONY: eco-tile eco-row
eco-tile: $(tile)/eco.odb
eco-row: $(row)/eco.odb

# A level whose ECO settings hold ECO_GLOBAL_ROUTE=separate routes the changed nets globally with the global
# route stage's script, at the layer adjustment ECO_LAYER_ADJUSTMENT, in a session of its own.
eco_separate = $(filter ECO_GLOBAL_ROUTE=separate,$($(1)_eco))
eco_adjustment = $(patsubst ECO_LAYER_ADJUSTMENT=%,%,$(filter ECO_LAYER_ADJUSTMENT=%,$($(1)_eco)))
eco_routed = $(if $(call eco_separate,$(1)),5_3_eco_grt.odb,5_3_eco_placed.odb)

$(flow_dir)/%/eco.stamp: FORCE
	@STAMP_VALUES="$($*_eco) $($*_route)" $(stamp) $@ $(call post_inputs,$*) \
	  flow/openroad/extract.tcl flow/openroad/eco.tcl flow/openroad/clock_slew.tcl flow/openroad/row_regions.tcl \
	  flow/openroad/detail_route.tcl \
	  $(if $(call eco_separate,$*),flow/openroad/global_route.tcl)

# The ECO saves a database after each of its sessions, so that a stopped detailed route starts again from the
# routed changed nets: repairs on the extracted parasitics, the separate global route where the level asks for
# it, then the detailed route.
$(flow_dir)/%/5_3_eco_placed.odb: $(flow_dir)/%/route.odb $(flow_dir)/%/eco.stamp
	mkdir -p $(@D)/reports
	env $(call level_env,$*) IN_ODB=$< OUT_SPEF=$(@D)/route.spef \
	  $(openroad) -log $(@D)/5_3_extract.log flow/openroad/extract.tcl > /dev/null
	env $(call level_env,$*) CORNERS="SS FF" $($*_eco) $(dont_use) IN_ODB=$< SPEF=$(@D)/route.spef \
	  OUT_ODB=$@ $(openroad) -log $(@D)/5_3_eco.log flow/openroad/eco.tcl > /dev/null

$(flow_dir)/%/5_3_eco_grt.odb: $(flow_dir)/%/5_3_eco_placed.odb
	env $(call level_env,$*) CORNERS="SS FF" $($*_route) $($*_setup) $($*_hold) \
	  $(dont_use) LAYER_ADJUSTMENT=$(call eco_adjustment,$*) REPAIR_AT_GLOBAL_ROUTE=0 IN_ODB=$< \
	  OUT_ODB=$@ CONGESTION_REPORT=$(@D)/reports/eco_congestion.rpt \
	  $(openroad) -log $(@D)/5_3_eco_grt.log flow/openroad/global_route.tcl > /dev/null

# A level whose ECO route settings ($(level)_eco_route) hold ECO_ROUTE_WIRES=global loses every signal wire after
# the ECO's repairs and is routed again as a whole: globally with the global route stage's script and settings,
# then in detail. ECO_GLOBAL_ROUTE=separate then only keeps the repairs' session from routing, and
# ECO_LAYER_ADJUSTMENT is not read. ECO_ALLOW_CONGESTION=1 lets that global route end with overflow and leaves
# it to the detailed route.
eco_rewired = $(filter ECO_ROUTE_WIRES=global,$($(1)_eco_route))
eco_route_input = $(if $(call eco_rewired,$(1)),5_3_eco_regrt.odb,$(call eco_routed,$(1)))

$(flow_dir)/%/eco_route.stamp: FORCE
	@STAMP_VALUES="$($*_eco_route) $($*_route) $($*_setup) $($*_hold)" $(stamp) $@ $(call post_inputs,$*) \
	  flow/openroad/eco_unwire.tcl flow/openroad/global_route.tcl

define eco_route_rule
$(flow_dir)/$(1)/5_3_eco_unwired.odb: $(flow_dir)/$(1)/5_3_eco_placed.odb $(flow_dir)/$(1)/eco_route.stamp
	env IN_ODB=$$< OUT_ODB=$$@ $$(openroad) -log $$(@D)/5_3_eco_unwire.log flow/openroad/eco_unwire.tcl > /dev/null

$(flow_dir)/$(1)/5_3_eco_regrt.odb: $(flow_dir)/$(1)/5_3_eco_unwired.odb
	env $$(call level_env,$(1)) CORNERS="SS FF" $$($(1)_route) $$($(1)_setup) $$($(1)_hold) $$(dont_use) \
	  $$(patsubst ECO_%,%,$$(filter ECO_ALLOW_CONGESTION=%,$$($(1)_eco_route))) \
	  REPAIR_AT_GLOBAL_ROUTE=0 IN_ODB=$$< OUT_ODB=$$@ CONGESTION_REPORT=$$(@D)/reports/eco_congestion.rpt \
	  $$(openroad) -log $$(@D)/5_3_eco_regrt.log flow/openroad/global_route.tcl > /dev/null

$(flow_dir)/$(1)/eco.odb: $(flow_dir)/$(1)/$(call eco_route_input,$(1))
	env THREADS=$$(FLOW_THREADS) $$($(1)_route) IN_ODB=$$< OUT_ODB=$$@ \
	  DRC_REPORT=$$(@D)/reports/eco_drc.rpt $$(openroad) -log $$(@D)/5_4_eco_route.log flow/openroad/detail_route.tcl > /dev/null
	grep -E "^eco|RSZ-00(32|34|38)|DRT-0199" $$(@D)/5_3_eco.log $$(@D)/5_4_eco_route.log > $$(@D)/reports/eco.txt
	$(if $(call eco_rewired,$(1)),grep -hE "^eco_unwire|^Total|GRT-0096|GRT-0018" $$(@D)/5_3_eco_unwire.log \
	  $$(@D)/5_3_eco_regrt.log >> $$(@D)/reports/eco.txt,$(if $(call eco_separate,$(1)),grep -E \
	  "^Total|GRT-0096|GRT-0018|GRT-0116" $$(@D)/5_3_eco_grt.log >> $$(@D)/reports/eco.txt))
endef
$(foreach level,dfly_tile dfly_row,$(eval $(call eco_route_rule,$(level))))

# fill on the ECO's database, or on the routed database where the level's finish settings hold FINISH_SOURCE=route
finish_source = $(if $(filter FINISH_SOURCE=route,$($(1)_finish)),route,eco)

define finish_rule
$(flow_dir)/$(1)/final.odb: $(flow_dir)/$(1)/$(call finish_source,$(1)).odb $(flow_dir)/$(1)/final.stamp
	env THREADS=$$(FLOW_THREADS) $$($(1)_finish) IN_ODB=$$< OUT_ODB=$$@ OUT_DEF=$$(@D)/final.def \
	  $$(openroad) -log $$(@D)/5_5_fill.log flow/openroad/finish.tcl > /dev/null
endef
$(foreach level,dfly_tile dfly_row,$(eval $(call finish_rule,$(level))))

# GDS from the DEF and the kit's cell layouts; the macro has no layout of its own
gds_lefs := $(kit)/lef/asap7_tech_1x_201209.lef $(kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(kit)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(kit)/lef/fakeregfile_128x64.lef
gds_cells := $(kit)/gds/asap7sc7p5t_28_L_220121a.gds $(kit)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(kit)/gds/asap7sc7p5t_28_SL_220121a.gds

# the row top merges the routed tile's own layout
gds_level_lefs = $(gds_lefs) $(if $(filter dfly_row,$(1)),$(views)/dfly_tile.lef)
gds_level_cells = $(gds_cells) $(if $(filter dfly_row,$(1)),$(tile)/final.gds)

# the row's layout also takes in the tile's
$(row)/final.gds: $(tile)/final.gds $(views)/dfly_tile.lef

$(flow_dir)/%/final.gds: $(flow_dir)/%/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(call gds_level_lefs,$*) --reference-dir $(@D)
	env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$* -rd in_def=$(@D)/final.def \
	  -rd in_files="$(call gds_level_cells,$*)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/6_gds.log 2>&1 || { tail -20 $(@D)/6_gds.log; rm -f $@; exit 1; }

# final timing as sign-off reads it: one mode and one corner a session, on the extracted parasitics;
# the slow corner's session of each mode also writes that mode's hand-off SDC
$(tile)/reports/final.txt: $(tile)/final.odb $(views)/dfly_tile_SS.lib
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env $(call level_env,dfly_tile) CORNER=$$corner CORNERS=$$corner MODE=$$mode SDC=constraints/dfly_tile.$$mode.sdc \
	      STAGE=final PARASITICS=spef SPEF=$(views)/dfly_tile_CORNER.spef IN_ODB=$< \
	      OUT=$(@D)/final_$${mode}_$$corner.txt $$([ $$corner = SS ] && echo OUT_SDC=$(views)/dfly_tile_$$mode.sdc) \
	      $(openroad) -log $(@D)/final_$${mode}_$$corner.log flow/openroad/stage_report.tcl > /dev/null || exit 1; \
	  done; \
	done
	cat $(@D)/final_*_*.txt > $@

# the row top's parasitics, then its final timing in the same way
$(row)/final.spef: $(row)/final.odb flow/openroad/extract.tcl
	env $(call level_env,dfly_row) IN_ODB=$< OUT_SPEF=$@ $(openroad) -log $(@D)/6_extract.log flow/openroad/extract.tcl > /dev/null

$(row)/reports/final.txt: $(row)/final.odb $(row)/final.spef $(tile_views)
	mkdir -p $(@D) $(row_views)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env $(call level_env,dfly_row) CORNER=$$corner CORNERS=$$corner MODE=$$mode SDC=constraints/dfly_row.$$mode.sdc \
	      STAGE=final PARASITICS=spef SPEF=$(row)/final.spef IN_ODB=$< OUT=$(@D)/final_$${mode}_$$corner.txt \
	      $$([ $$corner = SS ] && echo OUT_SDC=$(row_views)/dfly_row_$$mode.sdc) \
	      $(openroad) -log $(@D)/final_$${mode}_$$corner.log flow/openroad/stage_report.tcl > /dev/null || exit 1; \
	  done; \
	done
	cat $(@D)/final_*_*.txt > $@

# the row's views for the chip: abstract LEF, netlist, and Liberty and SPEF one corner a session, each corner
# on the tile's view of that corner
row_views := $(row)/views

$(row_views)/dfly_row_SS.lib: $(row)/final.odb $(tile_views) $(common_inputs) flow/openroad/abstract.tcl \
  constraints/dfly_row.abstract.sdc constraints/dfly_row.ports.sdc
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  env $(call level_env,dfly_row) CORNER=$$corner SDC=constraints/dfly_row.abstract.sdc IN_ODB=$< \
	    EXTRA_LIBS="$(views)/dfly_tile_$$corner.lib $$(cat $(grade_dir)/libs_SLVT_$$corner.txt)" \
	    OUT_LIB=$(@D)/dfly_row_$$corner.lib OUT_SPEF=$(@D)/dfly_row_$$corner.spef \
	    $$([ $$corner = SS ] && echo OUT_LEF=$(@D)/dfly_row.lef OUT_VERILOG=$(@D)/dfly_row.v) \
	    $(openroad) -log $(@D)/abstract_$$corner.log flow/openroad/abstract.tcl > /dev/null || exit 1; \
	done

# hand-off of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode
.PHONY: views
views: final-tile final-row $(row_views)/dfly_row_SS.lib

# sign-off of every level from a clean checkout: the tile to GDS with its views, the row top on them, the
# sign-off command on each, then the project's own checks; every step runs even when one before it fails
.PHONY: signoff
signoff: final-tile final-row $(row_views)/dfly_row_SS.lib
	status=0; \
	$(MAKE) check-bumps || status=1; \
	$(MAKE) flow-check-row || status=1; \
	signoff run signoff/dfly_tile.toml -j $(FLOW_THREADS) --out build/signoff/dfly_tile || status=1; \
	signoff run signoff/dfly_row.toml -j $(FLOW_THREADS) --out build/signoff/dfly_row || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# checks: the CI flow (tile through global placement and scan chains), the floorplan targets, and the check's own case
.PHONY: flow-ci flow-check-tile flow-check-row flow-test-check

flow-ci: $(tile)/3_1_global.odb
	env $(call level_env,dfly_tile) $(dfly_tile_place) $(python_odb) flow/python/scan_stitch.py $< $(tile)/ci_scan.odb \
	  $(tile)/ci_chains.txt
	for mode in flow func shift; do \
	  env $(call level_env,dfly_tile) SDC=constraints/dfly_tile.$$mode.sdc IN_ODB=$(tile)/ci_scan.odb \
	    $(openroad) -log $(tile)/ci_$$mode.log flow/openroad/ci_check.tcl > /dev/null || \
	    { grep FAIL $(tile)/ci_$$mode.log; exit 1; }; \
	done
	$(python_odb) scripts/check_floorplan.py dfly_tile $(tile)/ci_scan.odb --layers $(grade_dir)/layers_dfly_tile.tcl --global

flow-check-tile: $(tile)/place.odb
	$(python_odb) scripts/check_floorplan.py dfly_tile $< --layers $(grade_dir)/layers_dfly_tile.tcl

flow-check-row: $(row)/place.odb
	$(python_odb) scripts/check_floorplan.py dfly_row $< --layers $(grade_dir)/layers_dfly_row.tcl

flow-test-check: $(tile)/place.odb
	$(python_odb) tests/cases/floorplan_pin_moved.py $< $(tile)/pin_moved.odb
	if $(python_odb) scripts/check_floorplan.py dfly_tile $(tile)/pin_moved.odb > $(tile)/pin_moved.log 2>&1; then \
	  echo "check_floorplan passed a tile with a moved pin"; exit 1; fi
	grep -F -f tests/cases/floorplan_pin_moved.expected $(tile)/pin_moved.log

# tests, model checking and the project's own checks
include ci.mk scripts/checks.mk model/murphi/model.mk

.DEFAULT_GOAL := place-row
