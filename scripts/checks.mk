# Project checks outside sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_BUILD ?= build/prach
# The last stage's database, 6_eco4 unless FINAL names another
FINAL ?= 6_eco4
VT_MIX_ODB ?= $(CHECKS_BUILD)/$(FINAL).odb
CLOCK_ODB ?= $(CHECKS_BUILD)/4_cts.odb
CLOCK_SDC ?= flow/constraints/func.sdc
CLOCK_CORNER ?= SS
SCAN_NETLIST ?= $(CHECKS_BUILD)/$(FINAL).v
SCAN_CHAINS ?=
# The starting utilization is read after the scan swap, since the core is
# sized for scan flops
UTIL_START_ODB ?= $(CHECKS_BUILD)/2_pdn.odb
UTIL_FINAL_ODB ?= $(CHECKS_BUILD)/$(FINAL).odb
SLICE_ODB ?= $(CHECKS_BUILD)/$(FINAL).odb

.PHONY: xcheck vt-mix clock-report scan-shift utilization formal slice-check fault-checks

# Four-state reset simulation of the RTL, or of a patched copy with XCHECK_PATCH
xcheck:
	scripts/xcheck.sh $(XCHECK_PATCH)

vt-mix:
	ODB=$(VT_MIX_ODB) openroad -exit -no_init scripts/vt_mix.tcl

# Give CLOCK_SPEF to time the clock on extracted parasitics
clock-report:
	ODB=$(CLOCK_ODB) SDC=$(CLOCK_SDC) CORNER=$(CLOCK_CORNER) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) openroad -exit -no_init -threads 4 scripts/clock_report.tcl

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

utilization:
	ODB=$(UTIL_START_ODB) openroad -exit -no_init scripts/utilization.tcl
	ODB=$(UTIL_FINAL_ODB) openroad -exit -no_init scripts/utilization.tcl

# Sliced registers against the slice stage's sites, after routing by default
slice-check:
	ODB=$(SLICE_ODB) openroad -exit -no_init scripts/slice_check.tcl

# Every check above against a deliberately broken copy of its input
fault-checks:
	BUILD=$(CHECKS_BUILD) FINAL=$(FINAL) scripts/fault_checks.sh

# Equivalence of the surviving CIC mutant, about 4 s on one process
# Give FORMAL_OPTIONS=--bad to prove against a corrupted antenna, which must fail
formal:
	tests/formal/cic_out_antenna.sh $(FORMAL_OPTIONS)
