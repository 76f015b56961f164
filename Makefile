# =============================================================================
# Makefile - SCU tests, flow, views and sign-off
# =============================================================================

SHELL  := /bin/bash
LEVELS := scu_link scu
UNITS  := stage_fifo fp64_add link top_smoke

.PHONY: all ci unit model bench early check-floorplan check-reset-x selftest clean \
        rule-report scan-shift port-skew flat-timing utilization own-checks signoff layouts views

all: place-scu_link place-scu

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/scu.mk
include flow/views.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

unit:
	@for unit in $(UNITS); do \
	  echo "=== $$unit"; \
	  bash tests/$$unit/run.sh || exit 1; \
	done

model:
	$(MAKE) -C model

bench:
	signoff run signoff/scu.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/bench-scu
	signoff run signoff/scu_link.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/bench-scu_link

early: place-scu_link synth-scu
	signoff run signoff/scu_link.toml --early build/scu_link/4_place.odb --out build/ci/early-scu_link
	signoff run signoff/scu.toml --early build/scu/1_synth.v --out build/ci/early-scu

check-floorplan: place-scu_link
	openroad -exit -no_init scripts/check_floorplan.tcl

check-reset-x:
	bash scripts/check_reset_x.sh

selftest:
	bash scripts/selftest_floorplan.sh
	bash scripts/selftest_reset_x.sh
	bash scripts/selftest_rule_report.sh
	bash scripts/selftest_scan_shift.sh
	bash scripts/selftest_port_skew.sh
	bash scripts/selftest_flat_timing.sh

# -----------------------------------------------------------------------------
# Own checks of the routed levels
# -----------------------------------------------------------------------------

# Each level's check runs whatever the other's verdict; the target fails if
# either failed.
rule-report:
	@status=0; \
	LEVEL=scu_link openroad -exit -no_init scripts/rule_report.tcl || status=1; \
	LEVEL=scu openroad -exit -no_init scripts/rule_report.tcl || status=1; \
	exit $$status

scan-shift:
	@status=0; \
	LEVEL=scu_link bash scripts/scan_shift.sh || status=1; \
	LEVEL=scu bash scripts/scan_shift.sh || status=1; \
	exit $$status

port-skew:
	@status=0; \
	LEVEL=scu_link openroad -exit -no_init scripts/port_skew.tcl || status=1; \
	LEVEL=scu openroad -exit -no_init scripts/port_skew.tcl || status=1; \
	exit $$status

flat-timing:
	@status=0; \
	MODE=func sta -no_init -exit scripts/flat_timing.tcl || status=1; \
	MODE=shift sta -no_init -exit scripts/flat_timing.tcl || status=1; \
	exit $$status

# Utilization and floorplan targets of the databases handed over
utilization:
	@status=0; \
	LEVEL=scu_link DB=build/scu_link/7_eco.odb openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	LEVEL=scu DB=build/scu/7_eco.odb openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views and the whole sign-off
# -----------------------------------------------------------------------------

# The partition's views feed the top, so the partition is built and signed
# off first. Each level's run writes to build/signoff/NAME, where the top's
# levels check finds the partition's verdict. The hand-off views (views.mk)
# are taken from these layouts and their sign-off runs.
layouts: eco-scu_link abstract-scu_link eco-scu

# The partition's sign-off runs beside the top's layout (make -j3 signoff),
# since only the top's sign-off needs its verdict. SIGNOFF_FLAGS passes options to
# both runs, --record for a recorded pass. SIGNOFF_CORES pins their threads.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6

.PHONY: signoff-scu_link signoff-scu

signoff-scu_link: eco-scu_link
	signoff run signoff/scu_link.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-scu: layouts signoff-scu_link
	signoff run signoff/scu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-scu_link signoff-scu || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Every own check runs, and the target fails if any of them failed.
own-checks:
	@status=0; \
	for target in check-reset-x rule-report scan-shift port-skew flat-timing utilization; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

ci: unit bench early check-floorplan

clean:
	rm -rf build/*
