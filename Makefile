SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk

.PHONY: ci cases model-test bench-quad bench-slice early-slice early-quad model signoff signoff-slice signoff-quad own-checks handoff

# reference model and its generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# sign-off groups that need only the sources
bench-quad:
	$(SIGNOFF) run signoff/slc_quad.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_quad

bench-slice:
	$(SIGNOFF) run signoff/slc_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice

# constraints and taps before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/slc_slice.toml --early build/slice/3_place.odb

early-quad: top-early-views
	$(MAKE) --no-print-directory top-synth top_build=$(CURDIR)/build/top_early top_slice_views=$(CURDIR)/build/top_early/slice_views
	$(SIGNOFF) run signoff/slc_quad.toml --early build/top_early/results/asap7/slc_quad/base/1_2_yosys.v

ci: model-test bench-quad bench-slice slice-check early-slice early-quad

# protocol models, outside CI
model:
	$(MAKE) -f formal/model.mk

# Whole sign-off from a clean checkout: both levels to GDS, the slice first, then the project's own
# scripts. The slice's sign-off runs beside the top's flow (6 cores, against the flow's 4 to 8),
# without a make of its own, so that only one make checks the slice's stamps at a time. The quad's
# sign-off, whose levels check reads the slice's, starts when both have ended. Every part runs even
# when an earlier one fails, and the target fails if any did.
signoff_slice_cores := 6
signoff_quad_cores := 12
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-gds slice-views || status=1; \
	mkdir -p build/signoff; \
	( $(SIGNOFF) run -j $(signoff_slice_cores) signoff/slc_slice.toml > build/signoff/slice_run.log 2>&1 ) & slice=$$!; \
	$(MAKE) --no-print-directory top-gds top-bumps || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/slice_run.log; \
	$(MAKE) --no-print-directory signoff-quad || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-slice: slice-gds slice-views
	$(SIGNOFF) run -j $(signoff_slice_cores) signoff/slc_slice.toml

signoff-quad: top-gds top-bumps slice-gds slice-views
	$(SIGNOFF) run -j $(signoff_quad_cores) signoff/slc_quad.toml

# the project's own scripts on the final netlists and the sign-off runs' outputs
own-checks: top-chains
	@status=0; \
	python3 scripts/scan_shift.py --level slice || status=1; \
	python3 scripts/scan_shift.py --level top || status=1; \
	scripts/reset_xcheck.sh || status=1; \
	scripts/reset_xcheck.sh --netlist build/top/final.v --netlist build/slice/final.v --out build/reset_xcheck_final || status=1; \
	python3 scripts/flat_sta.py || status=1; \
	openroad -python -exit scripts/slvt_share.py || status=1; \
	openroad -python -exit scripts/ir_phases.py || status=1; \
	exit $$status
