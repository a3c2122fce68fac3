slice_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
slice_flow := $(slice_project)/flow/slice
slice_common := $(slice_project)/flow/common
slice_build := $(slice_project)/build/slice
slice_stamps := $(slice_build)/stamps
slice_logs := $(slice_build)/logs/stages
slice_synthesized := $(slice_build)/results/asap7/slice/base/1_synth.odb
slice_threads := 8

slice_rtl = $(sort $(wildcard $(slice_project)/rtl/common/*.sv)) $(sort $(wildcard $(slice_project)/rtl/slice/*.sv))
slice_sdc := $(slice_project)/constraints/slc_slice.sdc
slice_settings := $(slice_flow)/settings.tcl
slice_tools := $(shell yosys -V 2>/dev/null | head -n 1) $(shell openroad -version 2>/dev/null | head -n 1)

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns on a change of content and never on a new date alone. Files inside the
# project are named relative to it, so that the stamps of one checkout hold for another.
# $(1) stamp name, $(2) input files, $(3) settings text
define slice_stamp
$(slice_stamps)/$(1).hash: $(2) slice-always
	@mkdir -p $(slice_stamps)
	@{ cd $(slice_project) && sha256sum $(patsubst $(slice_project)/%,%,$(2)); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(1) stage name, $(2) script
define slice_openroad
	@mkdir -p $(slice_logs)
	@start=$$(date +%s); \
	SLICE_BUILD=$(slice_build) openroad -no_init -threads $(slice_threads) -exit $(2) > $(slice_logs)/$(1).log 2>&1 \
	  || { tail -n 40 $(slice_logs)/$(1).log; echo "slice $(1) failed, log in $(slice_logs)/$(1).log"; exit 1; }; \
	echo "slice $(1): $$(( $$(date +%s) - start )) s" | tee -a $(slice_logs)/times.txt
endef

.PHONY: slice-always
slice-always:

# ORFS synthesis from a clean start, in a make of its own so that this one's flags (-n, -j)
# don't reach it
$(eval $(call slice_stamp,synth,$(slice_rtl) $(slice_sdc) $(slice_flow)/config.mk,$(slice_tools)))
$(slice_synthesized): $(slice_stamps)/synth.hash
	@mkdir -p $(slice_logs)
	@start=$$(date +%s); \
	env MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(slice_flow)/config.mk \
	  WORK_HOME=$(slice_build) NUM_CORES=$(slice_threads) clean_synth > $(slice_logs)/synth.log 2>&1 && \
	env MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(slice_flow)/config.mk \
	  WORK_HOME=$(slice_build) NUM_CORES=$(slice_threads) synth >> $(slice_logs)/synth.log 2>&1 \
	  || { tail -n 40 $(slice_logs)/synth.log; echo "slice synth failed, log in $(slice_logs)/synth.log"; exit 1; }; \
	echo "slice synth: $$(( $$(date +%s) - start )) s" | tee -a $(slice_logs)/times.txt

# scan flops
$(eval $(call slice_stamp,scan,$(slice_synthesized) $(slice_settings) $(slice_flow)/scan.tcl $(slice_common)/scan_swap.tcl,$(slice_tools)))
$(slice_build)/2_1_scan.odb: $(slice_stamps)/scan.hash
	$(call slice_openroad,scan,$(slice_flow)/scan.tcl)

# die, rows and tracks
$(eval $(call slice_stamp,floorplan,$(slice_build)/2_1_scan.odb $(slice_settings) $(slice_flow)/floorplan.tcl,$(slice_tools)))
$(slice_build)/2_2_floorplan.odb: $(slice_stamps)/floorplan.hash
	$(call slice_openroad,floorplan,$(slice_flow)/floorplan.tcl)

# macros
$(eval $(call slice_stamp,macros,$(slice_build)/2_2_floorplan.odb $(slice_settings) $(slice_flow)/macros.tcl,$(slice_tools)))
$(slice_build)/2_3_macros.odb: $(slice_stamps)/macros.hash
	$(call slice_openroad,macros,$(slice_flow)/macros.tcl)

# pins
$(eval $(call slice_stamp,pins,$(slice_build)/2_3_macros.odb $(slice_settings) $(slice_flow)/pins.tcl,$(slice_tools)))
$(slice_build)/2_4_pins.odb: $(slice_stamps)/pins.hash
	$(call slice_openroad,pins,$(slice_flow)/pins.tcl)

# taps and end caps
$(eval $(call slice_stamp,taps,$(slice_build)/2_4_pins.odb $(slice_settings) $(slice_flow)/taps.tcl,$(slice_tools)))
$(slice_build)/2_5_taps.odb: $(slice_stamps)/taps.hash
	$(call slice_openroad,taps,$(slice_flow)/taps.tcl)

# power grid
$(eval $(call slice_stamp,power,$(slice_build)/2_5_taps.odb $(slice_settings) $(slice_flow)/power.tcl,$(slice_tools)))
$(slice_build)/2_6_power.odb: $(slice_stamps)/power.hash
	$(call slice_openroad,power,$(slice_flow)/power.tcl)

# global placement, repair and legalization
$(eval $(call slice_stamp,place,$(slice_build)/2_6_power.odb $(slice_settings) $(slice_sdc) $(slice_flow)/place.tcl $(slice_common)/open.tcl $(slice_common)/scan_stitch.tcl $(slice_common)/mirror.tcl,$(slice_tools)))
$(slice_build)/3_place.odb: $(slice_stamps)/place.hash
	$(call slice_openroad,place,$(slice_flow)/place.tcl)

# clock tree, with hold repair at the fast corner
$(eval $(call slice_stamp,cts,$(slice_build)/3_place.odb $(slice_settings) $(slice_sdc) $(slice_flow)/cts.tcl $(slice_common)/open.tcl $(slice_common)/mirror.tcl,$(slice_tools)))
$(slice_build)/4_cts.odb: $(slice_stamps)/cts.hash
	$(call slice_openroad,cts,$(slice_flow)/cts.tcl)

# global route and repair on its parasitics
$(eval $(call slice_stamp,groute,$(slice_build)/4_cts.odb $(slice_settings) $(slice_sdc) $(slice_flow)/groute.tcl $(slice_common)/open.tcl,$(slice_tools)))
$(slice_build)/5_1_groute.odb: $(slice_stamps)/groute.hash
	$(call slice_openroad,groute,$(slice_flow)/groute.tcl)

# detailed route
$(eval $(call slice_stamp,droute,$(slice_build)/5_1_groute.odb $(slice_settings) $(slice_flow)/droute.tcl,$(slice_tools)))
$(slice_build)/5_2_droute.odb: $(slice_stamps)/droute.hash
	$(call slice_openroad,droute,$(slice_flow)/droute.tcl)

# hold ECO on the extracted parasitics by threshold-voltage swaps, which need no routing
$(eval $(call slice_stamp,eco,$(slice_build)/5_2_droute.odb $(slice_settings) $(slice_sdc) $(slice_flow)/eco.tcl $(slice_common)/open.tcl $(slice_common)/hold_swap.tcl $(slice_common)/setup_swap.tcl $(slice_common)/slew_swap.tcl,$(slice_tools)))
$(slice_build)/5_3_eco.odb: $(slice_stamps)/eco.hash
	$(call slice_openroad,eco,$(slice_flow)/eco.tcl)

# filler, final database, DEF and netlist
$(eval $(call slice_stamp,final,$(slice_build)/5_3_eco.odb $(slice_settings) $(slice_flow)/final.tcl,$(slice_tools)))
$(slice_build)/final.odb: $(slice_stamps)/final.hash
	$(call slice_openroad,final,$(slice_flow)/final.tcl)

# GDS
$(eval $(call slice_stamp,gds,$(slice_build)/final.odb $(slice_common)/gds.sh $(slice_common)/gds_dates.py,$(slice_tools)))
$(slice_build)/final.gds: $(slice_stamps)/gds.hash
	@mkdir -p $(slice_logs)
	@$(slice_common)/gds.sh slc_slice $(slice_build)/final.def $@ $(slice_build)/gds \
	  "$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)" "" \
	  > $(slice_logs)/gds.log 2>&1 || { tail -n 20 $(slice_logs)/gds.log; exit 1; }

# views for the top, one corner a session
slice_views := $(slice_build)/views
$(eval $(call slice_stamp,views,$(slice_build)/final.odb $(slice_settings) $(slice_sdc) $(slice_flow)/views.tcl,$(slice_tools)))
$(slice_views)/slc_slice_slow.lib $(slice_views)/slc_slice_typical.lib $(slice_views)/slc_slice_fast.lib $(slice_views)/slc_slice.lef &: $(slice_stamps)/views.hash
	@mkdir -p $(slice_logs)
	@for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner SLICE_BUILD=$(slice_build) openroad -no_init -threads $(slice_threads) -exit $(slice_flow)/views.tcl \
	    > $(slice_logs)/views_$$corner.log 2>&1 || { tail -n 20 $(slice_logs)/views_$$corner.log; exit 1; }; \
	done

# layout picture
$(eval $(call slice_stamp,image,$(slice_build)/3_place.odb $(slice_flow)/image.tcl,$(slice_tools)))
$(slice_build)/slice_place.png: $(slice_stamps)/image.hash
	@mkdir -p $(slice_logs)
	@XDG_RUNTIME_DIR=$(slice_build)/xdg QT_QPA_PLATFORM=offscreen SLICE_BUILD=$(slice_build) \
	  openroad -no_init -exit $(slice_flow)/image.tcl > $(slice_logs)/image.log 2>&1 \
	  || { tail -n 20 $(slice_logs)/image.log; exit 1; }

.PHONY: slice-synth slice-scan slice-floorplan slice-macros slice-pins slice-taps slice-power slice-place slice-image slice-check \
  slice-cts slice-groute slice-droute slice-eco slice-final slice-gds slice-views
slice-synth: $(slice_synthesized)
slice-scan: $(slice_build)/2_1_scan.odb
slice-floorplan: $(slice_build)/2_2_floorplan.odb
slice-macros: $(slice_build)/2_3_macros.odb
slice-pins: $(slice_build)/2_4_pins.odb
slice-taps: $(slice_build)/2_5_taps.odb
slice-power: $(slice_build)/2_6_power.odb
slice-place: $(slice_build)/3_place.odb
slice-image: $(slice_build)/slice_place.png
slice-cts: $(slice_build)/4_cts.odb
slice-groute: $(slice_build)/5_1_groute.odb
slice-droute: $(slice_build)/5_2_droute.odb
slice-eco: $(slice_build)/5_3_eco.odb
slice-final: $(slice_build)/final.odb
slice-gds: $(slice_build)/final.gds
slice-views: $(slice_views)/slc_slice_slow.lib $(slice_views)/slc_slice_typical.lib $(slice_views)/slc_slice_fast.lib $(slice_views)/slc_slice.lef

# floorplan rules on the placed slice
slice-check: $(slice_build)/3_place.odb
	@SLICE_BUILD=$(slice_build) openroad -no_init -exit $(slice_project)/scripts/check_floorplan.tcl
