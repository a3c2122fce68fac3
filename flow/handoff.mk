handoff_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
handoff_flow := $(handoff_project)/flow/handoff
handoff_dir ?= $(CURDIR)/build/handoff
handoff_top_build ?= $(top_build)
handoff_slice_build ?= $(slice_build)
handoff_stamps = $(handoff_dir)/stamps
handoff_logs = $(handoff_dir)/logs
handoff_threads := 2
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_tools := $(shell openroad -version 2>/dev/null | head -n 1)

handoff_slice_views = $(handoff_slice_build)/views
handoff_slice_libs = $(foreach corner,$(handoff_corners),$(handoff_slice_views)/slc_slice_$(corner).lib)
handoff_common = $(handoff_flow)/settings.tcl $(wildcard $(handoff_project)/constraints/*.sdc) /opt/signoff/sdc.tcl

# A stamp holds the hash of a step's inputs and is rewritten only when that hash changes. Files
# inside the project are named relative to it, so that the stamps of one checkout hold for another.
# $(1) stamp name, $(2) input files
define handoff_stamp
$(handoff_stamps)/$(1).hash: $(2) handoff-always
	@mkdir -p $(handoff_stamps)
	@{ cd $(handoff_project) && sha256sum $(patsubst $(handoff_project)/%,%,$(2)); echo '$(handoff_tools)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1): inputs changed"; fi
endef

# one session, as a shell command; $(1) design, $(2) log name, $(3) script, $(4) further environment
handoff_openroad = mkdir -p $(handoff_logs) $(handoff_dir)/$(1) $(handoff_dir)/work && \
  $(4) HANDOFF_DESIGN=$(1) HANDOFF_OUT=$(handoff_dir)/$(1) HANDOFF_WORK=$(handoff_dir)/work \
  openroad -no_init -threads $(handoff_threads) -exit $(handoff_flow)/$(3).tcl > $(handoff_logs)/$(2).log 2>&1 \
  || { tail -n 40 $(handoff_logs)/$(2).log; echo "handoff $(2) failed, log in $(handoff_logs)/$(2).log"; exit 1; }

# $(1) design, $(2) its build folder, $(3) supply layers added as pins, $(4) timing views it reads
define handoff_level
$(1)_handoff_env = HANDOFF_DB=$(2)/final.odb HANDOFF_SLICE_VIEWS=$(handoff_slice_views)

# layout and netlist
$(eval $(call handoff_stamp,$(1)_gds,$(2)/final.gds))
$(handoff_dir)/$(1)/$(1).gds: $(handoff_stamps)/$(1)_gds.hash
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@
$(eval $(call handoff_stamp,$(1)_netlist,$(2)/final.v))
$(handoff_dir)/$(1)/$(1).v: $(handoff_stamps)/$(1)_netlist.hash
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

# parasitics
$(eval $(call handoff_stamp,$(1)_spef,$(2)/final.odb $(handoff_flow)/spef.tcl $(handoff_common) $(4)))
$(handoff_dir)/$(1)/$(1).spef: $(handoff_stamps)/$(1)_spef.hash
	@$$(call handoff_openroad,$(1),$(1)_spef,spef,$$($(1)_handoff_env))

# abstract
$(eval $(call handoff_stamp,$(1)_lef,$(2)/final.odb $(handoff_flow)/lef.tcl $(handoff_flow)/settings.tcl))
$(handoff_dir)/$(1)/$(1).lef: $(handoff_stamps)/$(1)_lef.hash
	@$$(call handoff_openroad,$(1),$(1)_lef,lef,$$($(1)_handoff_env) HANDOFF_POWER_LAYERS="$(3)")

# timing models, one corner a session
$(1)_models = $(foreach corner,$(handoff_corners),$(handoff_dir)/$(1)/$(1)_$(corner).lib)
$(eval $(call handoff_stamp,$(1)_models,$(2)/final.odb $(handoff_dir)/$(1)/$(1).spef $(handoff_flow)/model.tcl $(handoff_common) $(4)))
$$($(1)_models) &: $(handoff_stamps)/$(1)_models.hash
	@for corner in $(handoff_corners); do \
	  $$(call handoff_openroad,$(1),$(1)_model_$$$$corner,model,$$($(1)_handoff_env) HANDOFF_CORNER=$$$$corner); \
	done

# constraints of each mode, resolved at each corner
$(1)_constraints = $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(handoff_dir)/$(1)/$(1)_$(mode)_$(corner).sdc))
$(eval $(call handoff_stamp,$(1)_constraints,$(2)/final.odb $(handoff_dir)/$(1)/$(1).spef $(handoff_flow)/sdc.tcl $(handoff_common) $(4)))
$$($(1)_constraints) &: $(handoff_stamps)/$(1)_constraints.hash
	@for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	  $$(call handoff_openroad,$(1),$(1)_sdc_$$$${mode}_$$$$corner,sdc,$$($(1)_handoff_env) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner); \
	done; done

$(1)_views = $(handoff_dir)/$(1)/$(1).gds $(handoff_dir)/$(1)/$(1).v $(handoff_dir)/$(1)/$(1).spef $(handoff_dir)/$(1)/$(1).lef \
  $$($(1)_models) $$($(1)_constraints)
endef

.PHONY: handoff-always handoff handoff-read
handoff-always:

# The quad's supply pins in its database are its M9 straps only; the abstract adds the M8 straps.
$(eval $(call handoff_level,slc_quad,$(handoff_top_build),M8,$(handoff_slice_libs)))
$(eval $(call handoff_level,slc_slice,$(handoff_slice_build),,))

handoff: $(slc_quad_views) $(slc_slice_views)

# each view read back once, and the quad's model timed against the flat netlist at its ports
handoff-read:
	@HANDOFF_DIR=$(handoff_dir) HANDOFF_THREADS=$(handoff_threads) $(handoff_flow)/read.sh
