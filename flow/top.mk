top_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
top_flow := $(top_project)/flow/top
top_common := $(top_project)/flow/common
top_build ?= $(top_project)/build/top
top_slice_build := $(top_project)/build/slice
top_slice_views ?= $(top_slice_build)/views
top_early_views := $(top_project)/build/top_early/slice_views
top_sdc := $(top_project)/constraints/slc_quad.sdc
top_stamps = $(top_build)/stamps
top_logs = $(top_build)/logs/stages
top_threads := 8
top_synthesized = $(top_build)/results/asap7/slc_quad/base/1_synth.odb
top_rtl = $(sort $(wildcard $(top_project)/rtl/common/*.sv)) $(sort $(wildcard $(top_project)/rtl/top/*.sv))
top_tools := $(shell yosys -V 2>/dev/null | head -n 1) $(shell openroad -version 2>/dev/null | head -n 1)

# Every stage reads the routed slice's views: its abstract is the one that sign-off compares with
# the slice's layout, and its timing views carry the routed clock tree's insertion delay.
top_env = TOP_BUILD=$(top_build) SLICE_VIEWS=$(top_slice_views) TOP_SDC=$(top_sdc)

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes. Files
# inside the project are named relative to it, so that the stamps of one checkout hold for another.
# $(1) stamp name, $(2) input files
define top_stamp
$(top_stamps)/$(1).hash: $(2) top-always
	@mkdir -p $(top_stamps)
	@{ cd $(top_project) && sha256sum $(patsubst $(top_project)/%,%,$(2)); echo '$(top_tools)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

# $(1) stage script without its extension
define top_openroad
	@mkdir -p $(top_logs)
	@start=$$(date +%s); \
	$(top_env) openroad -no_init -threads $(top_threads) -exit $(top_flow)/$(1).tcl > $(top_logs)/$(1).log 2>&1 \
	  || { tail -n 40 $(top_logs)/$(1).log; echo "top $(1) failed, log in $(top_logs)/$(1).log"; exit 1; }; \
	echo "top $(1): $$(( $$(date +%s) - start )) s" | tee -a $(top_logs)/times.txt
endef

.PHONY: top-always
top-always:

# Views of the placed slice, for the quad's early constraint check in CI, which then needs no
# routed slice. The layout itself reads the routed slice's views.
top_early_inputs = $(top_slice_build)/3_place.odb $(top_project)/constraints/slc_slice.sdc $(top_flow)/abstract.tcl
$(top_early_views)/inputs.hash: $(top_early_inputs) top-always
	@mkdir -p $(top_early_views)
	@{ cd $(top_project) && sha256sum $(patsubst $(top_project)/%,%,$(top_early_inputs)); echo '$(top_tools)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top early views: inputs changed"; fi
$(top_early_views)/slc_slice.lef $(top_early_views)/slc_slice_slow.lib &: $(top_early_views)/inputs.hash
	@mkdir -p $(top_logs)
	@SLICE_DB=$(top_slice_build)/3_place.odb SLICE_SDC=$(top_project)/constraints/slc_slice.sdc \
	  SLICE_VIEWS=$(top_early_views) openroad -no_init -exit $(top_flow)/abstract.tcl > $(top_logs)/early_views.log 2>&1 \
	  || { tail -n 40 $(top_logs)/early_views.log; echo "top early views failed, log in $(top_logs)/early_views.log"; exit 1; }

# synthesis
$(eval $(call top_stamp,synth,$(top_rtl) $(top_sdc) $(top_flow)/config.mk $(top_slice_views)/slc_slice.lef $(top_slice_views)/slc_slice_slow.lib))
$(top_synthesized): $(top_stamps)/synth.hash
	@mkdir -p $(top_logs)
	@start=$$(date +%s); \
	for goal in clean_synth synth; do \
	  env MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(top_flow)/config.mk \
	    WORK_HOME=$(top_build) SLICE_VIEWS=$(top_slice_views) TOP_SDC=$(top_sdc) NUM_CORES=$(top_threads) \
	    $$goal >> $(top_logs)/synth.log 2>&1 \
	    || { tail -n 40 $(top_logs)/synth.log; echo "top synth failed, log in $(top_logs)/synth.log"; exit 1; }; \
	done; \
	echo "top synth: $$(( $$(date +%s) - start )) s" | tee -a $(top_logs)/times.txt

# $(1) stage, $(2) database it reads, $(3) database it writes, $(4) further inputs
define top_stage
$(eval $(call top_stamp,$(1),$(2) $(top_flow)/$(1).tcl $(top_flow)/load.tcl $(4)))
$(3): $(top_stamps)/$(1).hash
	$$(call top_openroad,$(1))
endef

# floorplan, macros, pins, taps, power grid, scan flops
$(eval $(call top_stage,floorplan,$(top_synthesized),$(top_build)/2_1_floorplan.odb,$(top_flow)/geometry.tcl $(top_sdc)))
$(eval $(call top_stage,macros,$(top_build)/2_1_floorplan.odb,$(top_build)/2_2_macros.odb,$(top_flow)/geometry.tcl))
$(eval $(call top_stage,pins,$(top_build)/2_2_macros.odb,$(top_build)/2_3_pins.odb,))
$(eval $(call top_stage,taps,$(top_build)/2_3_pins.odb,$(top_build)/2_4_taps.odb,))
$(eval $(call top_stage,pdn,$(top_build)/2_4_taps.odb,$(top_build)/2_5_pdn.odb,))
$(eval $(call top_stage,scan,$(top_build)/2_5_pdn.odb,$(top_build)/2_6_scan.odb,$(top_sdc)))

# global placement, scan stitching, repair and legalization
$(eval $(call top_stage,place,$(top_build)/2_6_scan.odb,$(top_build)/3_place.odb,$(top_sdc) $(top_common)/scan_stitch.tcl $(top_common)/mirror.tcl $(top_slice_views)/slc_slice_slow.lib))

# clock trees, global and detailed routing
top_slice_lib = $(top_slice_views)/slc_slice_slow.lib $(top_slice_views)/slc_slice_fast.lib
$(eval $(call top_stage,cts,$(top_build)/3_place.odb,$(top_build)/4_cts.odb,$(top_sdc) $(top_common)/mirror.tcl $(top_flow)/corners.tcl $(top_slice_lib)))
$(eval $(call top_stage,groute,$(top_build)/4_cts.odb,$(top_build)/5_1_groute.odb,$(top_sdc) $(top_flow)/corners.tcl $(top_slice_lib)))
$(eval $(call top_stage,droute,$(top_build)/5_1_groute.odb,$(top_build)/5_2_droute.odb,))
# the clock tree balanced again on extracted parasitics, with an incremental route
$(eval $(call top_stage,rebalance,$(top_build)/5_2_droute.odb,$(top_build)/5_2_rebalance.odb,$(top_sdc) $(top_slice_lib)))
# hold buffers of the earlier stages taken out of long paths, on extracted parasitics
$(eval $(call top_stage,unhold,$(top_build)/5_2_rebalance.odb,$(top_build)/5_2_unhold.odb,$(top_sdc) $(top_flow)/corners.tcl $(top_slice_lib)))
$(eval $(call top_stage,eco,$(top_build)/5_2_unhold.odb,$(top_build)/5_3_eco.odb,$(top_sdc) $(top_flow)/corners.tcl $(top_common)/hold_swap.tcl $(top_common)/setup_swap.tcl $(top_slice_lib)))
$(eval $(call top_stage,eco_corners,$(top_build)/5_3_eco.odb,$(top_build)/5_4_eco_corners.odb,$(top_sdc) $(top_project)/constraints/slc_quad_func.sdc $(top_flow)/corner_session.tcl $(top_common)/setup_swap.tcl $(top_slice_lib)))
$(eval $(call top_stage,final,$(top_build)/5_4_eco_corners.odb,$(top_build)/final.odb,))

# scan chain records of the whole quad
$(eval $(call top_stamp,chains,$(top_build)/scan_chains_top.json $(top_slice_build)/scan_chains.json $(top_flow)/chains.py))
$(top_build)/scan_chains.json: $(top_stamps)/chains.hash
	python3 $(top_flow)/chains.py $(top_build)/scan_chains_top.json $(top_slice_build)/scan_chains.json $@
$(top_build)/scan_chains_top.json: $(top_build)/3_place.odb

# GDS, with the slice's layout merged in
$(eval $(call top_stamp,gds,$(top_build)/final.odb $(top_slice_build)/final.gds $(top_slice_views)/slc_slice.lef $(top_common)/gds.sh $(top_common)/gds_dates.py))
$(top_build)/final.gds: $(top_stamps)/gds.hash
	@mkdir -p $(top_logs)
	@$(top_common)/gds.sh slc_quad $(top_build)/final.def $@ $(top_build)/gds \
	  "$(top_slice_views)/slc_slice.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" "$(top_slice_build)/final.gds" \
	  > $(top_logs)/gds.log 2>&1 || { tail -n 20 $(top_logs)/gds.log; exit 1; }

# reports, picture and bump list
$(eval $(call top_stamp,report,$(top_build)/3_place.odb $(top_flow)/report.tcl $(top_flow)/load.tcl $(top_sdc)))
$(top_build)/reports/3_place_worst_paths.rpt: $(top_stamps)/report.hash
	$(call top_openroad,report)
$(eval $(call top_stamp,image,$(top_build)/3_place.odb $(top_flow)/image.tcl))
$(top_build)/3_place.png $(top_build)/3_place_small.png &: $(top_stamps)/image.hash
	@mkdir -p $(top_logs) $(top_build)/xdg
	@XDG_RUNTIME_DIR=$(top_build)/xdg QT_QPA_PLATFORM=offscreen TOP_BUILD=$(top_build) \
	  openroad -no_init -gui -no_splash -exit $(top_flow)/image.tcl > $(top_logs)/image.log 2>&1 \
	  || { tail -n 20 $(top_logs)/image.log; exit 1; }
$(eval $(call top_stamp,bumps,$(top_build)/2_5_pdn.odb $(top_flow)/bumps.py))
$(top_build)/bumps.toml: $(top_stamps)/bumps.hash
	openroad -python -exit $(top_flow)/bumps.py $(top_build)/2_5_pdn.odb $@

.PHONY: top-early-views top-synth top-floorplan top-macros top-pins top-taps top-pdn top-scan top-place top-report \
  top-image top-bumps top-cts top-groute top-droute top-rebalance top-unhold top-eco top-eco-corners top-final top-gds top-chains
top-early-views: $(top_early_views)/slc_slice.lef $(top_early_views)/slc_slice_slow.lib
top-synth: $(top_synthesized)
top-floorplan: $(top_build)/2_1_floorplan.odb
top-macros: $(top_build)/2_2_macros.odb
top-pins: $(top_build)/2_3_pins.odb
top-taps: $(top_build)/2_4_taps.odb
top-pdn: $(top_build)/2_5_pdn.odb
top-scan: $(top_build)/2_6_scan.odb
top-place: $(top_build)/3_place.odb
top-cts: $(top_build)/4_cts.odb
top-groute: $(top_build)/5_1_groute.odb
top-droute: $(top_build)/5_2_droute.odb
top-rebalance: $(top_build)/5_2_rebalance.odb
top-unhold: $(top_build)/5_2_unhold.odb
top-eco: $(top_build)/5_3_eco.odb
top-eco-corners: $(top_build)/5_4_eco_corners.odb
top-final: $(top_build)/final.odb
top-gds: $(top_build)/final.gds
top-chains: $(top_build)/scan_chains.json
top-report: $(top_build)/reports/3_place_worst_paths.rpt
top-image: $(top_build)/3_place.png
top-bumps: $(top_build)/bumps.toml
