# Revision 1: overload flags on a patched copy of the release

OVERLOAD_DIR := build/overload
OVERLOAD_TREE := $(OVERLOAD_DIR)/tree
OVERLOAD_PATCH := eco/overload.patch
OVERLOAD_ORFS := $(PRACH_ROOT)/$(OVERLOAD_DIR)/orfs

.PHONY: overload-tree overload-synth

# Copy the released sources and apply the patch
# The patch must apply exactly, so no fuzz is allowed. The copy of
# design.json beside the tree names the patched files from the root.
overload-tree:
	cd $(PRACH_ROOT) && rm -rf $(OVERLOAD_TREE) && mkdir -p $(OVERLOAD_TREE)/tests $(OVERLOAD_TREE)/flow $(OVERLOAD_TREE)/doc
	cd $(PRACH_ROOT) && cp -r rtl model tb design.json $(OVERLOAD_TREE)/
	cd $(PRACH_ROOT) && cp -r tests/cases $(OVERLOAD_TREE)/tests/
	cd $(PRACH_ROOT) && cp -r flow/config.mk flow/constraints $(OVERLOAD_TREE)/flow/
	cd $(PRACH_ROOT) && cp doc/*.rst $(OVERLOAD_TREE)/doc/
	cd $(PRACH_ROOT) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(OVERLOAD_TREE) -i $(PRACH_ROOT)/$(OVERLOAD_PATCH)
	cd $(PRACH_ROOT) && $(PYTHON) eco/tree_design.py $(OVERLOAD_TREE) $(OVERLOAD_DIR)/design.json

# Synthesize the patched RTL with the release's settings
# This netlist is the reference of the ECO's equivalence check.
overload-synth: overload-tree
	@test -f $(PRACH_ROOT)/$(OVERLOAD_TREE)/rtl/prach.v || { echo "overload-synth: no patched RTL in $(OVERLOAD_TREE)"; exit 1; }
	$(ORFS_MAKE) NCH=1 WORK_HOME=$(OVERLOAD_ORFS) \
		VERILOG_FILES="$(sort $(wildcard $(PRACH_ROOT)/$(OVERLOAD_TREE)/rtl/*.v))" synth
	cp $(OVERLOAD_ORFS)/results/asap7/prach/nch1/1_2_yosys.v $(PRACH_ROOT)/$(OVERLOAD_DIR)/1_synth.v
	@grep -E "cells$$|Chip area" $(OVERLOAD_ORFS)/reports/asap7/prach/nch1/synth_stat.txt

# Judge the function of the patched copy
# Bench, coverage and mutants take about 20 minutes on four threads.
OVERLOAD_FUNCTION_JOBS ?= 4

.PHONY: overload-function

overload-function: overload-tree
	cd $(PRACH_ROOT) && $(SIGNOFF) run signoff/prach_overload.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff-overload-function -j $(OVERLOAD_FUNCTION_JOBS)

# Netlist of the added function
# The new flops are those that the start database lacks. The cones of the
# new flops and of every endpoint whose function changed are copied from
# the patched synthesis, down to registers and ports of the start database.
OVERLOAD_START ?= $(PRACH_BUILD)/6_eco3
OVERLOAD_ADDED := $(PRACH_ROOT)/$(OVERLOAD_DIR)/added.v
OVERLOAD_PLATFORM = $(FLOW_HOME)/platforms/asap7
OVERLOAD_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(OVERLOAD_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz)))
OVERLOAD_LEFS = $(foreach vt,L SL R,$(OVERLOAD_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(OVERLOAD_PLATFORM)/lef/fakeram7_2048x39.lef

.PHONY: overload-added overload-eco overload-gds overload-hold

overload-added:
	@test -f $(PRACH_ROOT)/$(OVERLOAD_DIR)/1_synth.v || { echo "overload-added: run make overload-synth first"; exit 1; }
	cd $(PRACH_ROOT) && $(PYTHON) eco/extract_added.py --new $(OVERLOAD_DIR)/1_synth.v \
		--released $(PRACH_BUILD)/1_synth.v --start $(OVERLOAD_START).v \
		$(addprefix --lef ,$(OVERLOAD_LEFS)) $(addprefix --liberty ,$(OVERLOAD_LIBS)) --out $(OVERLOAD_ADDED)

# ECO stages on the start database
# The first stage adds the function, its clocks and scan links, and routes
# what changed. Its result is extracted and its hold at the fast corner is
# measured. Where a new or changed path is under the margin, or any path
# under the start database's worst hold, a repair stage puts hold buffers
# on those paths alone and routes again. A detailed route of the whole
# block needs about 22 GB, so each routing stage waits for that much free
# memory. The stages run after the release's sign-off with nothing beside
# them, on the 12 threads of the release's ECO rounds; the router's result
# follows its thread count, so the count is pinned.
OVERLOAD_THREADS ?= 12
OVERLOAD_MEMORY_GB ?= 22
OVERLOAD_SPEF_DIR ?= $(PRACH_ROOT)/build/overload_spef
OVERLOAD_REPAIR_SPEF_DIR ?= $(PRACH_ROOT)/build/overload_repair_spef
OVERLOAD_FINAL_SPEF_DIR ?= $(PRACH_ROOT)/build/overload_final_spef
OVERLOAD_STAGE = cd $(PRACH_ROOT) && FLOW_THREADS=$(OVERLOAD_THREADS) OVERLOAD_ADDED=$(OVERLOAD_ADDED) flow/stage.sh
wait_memory = until [ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(OVERLOAD_MEMORY_GB) ]; do \
	echo "waiting for $(OVERLOAD_MEMORY_GB) GB of free memory"; sleep 120; done

overload-eco: overload-added
	$(wait_memory)
	$(OVERLOAD_STAGE) 6_overload_route flow/scripts/eco_overload.tcl $(OVERLOAD_START).odb \
		$(PRACH_BUILD)/6_overload_route.odb flow/scripts/fill.tcl flow/scripts/names.tcl $(OVERLOAD_ADDED)
	$(call extract_spef,$(PRACH_BUILD)/6_overload_route.odb,$(OVERLOAD_SPEF_DIR))
	base=6_overload_route; spef=$(OVERLOAD_SPEF_DIR); \
	if ! $(MAKE) --no-print-directory overload-hold OVERLOAD_HOLD_STAGE=6_overload_route \
			OVERLOAD_HOLD_SPEF_DIR=$(OVERLOAD_SPEF_DIR); then \
		floor=$$(awk '/block-wide hold/ {print $$(NF-1)}' $(PRACH_BUILD)/logs/overload_hold_start_func.log); \
		$(wait_memory); \
		(cd $(PRACH_ROOT) && FLOW_THREADS=$(OVERLOAD_THREADS) ECO_EDITS=flow/scripts/eco_overload_hold.tcl \
			ECO_SPEF_DIR=$(OVERLOAD_SPEF_DIR) OVERLOAD_ADDED=$(OVERLOAD_ADDED) HOLD_FLOOR=$$floor \
			flow/stage.sh 6_overload_repair flow/scripts/eco.tcl $(PRACH_BUILD)/6_overload_route.odb \
			$(PRACH_BUILD)/6_overload_repair.odb flow/scripts/fill.tcl flow/scripts/names.tcl \
			flow/scripts/eco_overload_hold.tcl flow/scripts/overload_paths.tcl $(OVERLOAD_ADDED)) || exit 1; \
		$(MAKE) --no-print-directory overload-extract EXTRACT_ODB=$(PRACH_BUILD)/6_overload_repair.odb \
			EXTRACT_DIR=$(OVERLOAD_REPAIR_SPEF_DIR) || exit 1; \
		base=6_overload_repair; spef=$(OVERLOAD_REPAIR_SPEF_DIR); \
	fi; \
	for suffix in odb v def; do cp $(PRACH_BUILD)/$$base.$$suffix $(PRACH_BUILD)/6_overload.$$suffix; done; \
	mkdir -p $(OVERLOAD_FINAL_SPEF_DIR) && cp $$spef/prach.spef $(OVERLOAD_FINAL_SPEF_DIR)/prach.spef; \
	echo "overload-eco: 6_overload is $$base"
	$(MAKE) --no-print-directory overload-gds
	$(MAKE) --no-print-directory overload-hold

# Extraction of a database, for a shell block in which the multi-line
# extract_spef cannot stand
.PHONY: overload-extract
overload-extract:
	@test -n "$(EXTRACT_ODB)" -a -n "$(EXTRACT_DIR)" || { echo "overload-extract: give EXTRACT_ODB and EXTRACT_DIR"; exit 1; }
	$(call extract_spef,$(EXTRACT_ODB),$(EXTRACT_DIR))

overload-gds:
	cd $(PRACH_ROOT) && klayout -zz -r flow/scripts/gds.py \
		-rd def_file=$(PRACH_BUILD)/6_overload.def -rd gds_file=$(PRACH_BUILD)/6_overload.gds \
		> $(PRACH_BUILD)/logs/6_overload_gds.log 2>&1 || (tail -20 $(PRACH_BUILD)/logs/6_overload_gds.log; exit 1)
	@grep '^gds:' $(PRACH_BUILD)/logs/6_overload_gds.log

# Hold at the fast corner alone, on each database's own extraction
# New and changed paths must keep the margin, and no path may fall below
# the start database's worst hold, in either mode.
OVERLOAD_START_SPEF_DIR ?= $(PRACH_ROOT)/build/overload_start_spef
OVERLOAD_HOLD_STAGE ?= 6_overload
OVERLOAD_HOLD_SPEF_DIR ?= $(OVERLOAD_FINAL_SPEF_DIR)
OVERLOAD_HOLD = openroad -exit -no_init -threads $(OVERLOAD_THREADS) scripts/overload_hold.tcl
OVERLOAD_HOLD_START = cd $(PRACH_ROOT) && HOLD_ODB=$(OVERLOAD_START).odb HOLD_SPEF=$(OVERLOAD_START_SPEF_DIR)/prach.spef
OVERLOAD_HOLD_FINAL = cd $(PRACH_ROOT) && HOLD_ODB=$(PRACH_BUILD)/$(OVERLOAD_HOLD_STAGE).odb \
	HOLD_SPEF=$(OVERLOAD_HOLD_SPEF_DIR)/prach.spef OVERLOAD_ADDED=$(OVERLOAD_ADDED)

$(OVERLOAD_START_SPEF_DIR)/prach.spef: $(OVERLOAD_START).odb
	$(call extract_spef,$(OVERLOAD_START).odb,$(OVERLOAD_START_SPEF_DIR))

overload-hold: $(OVERLOAD_START_SPEF_DIR)/prach.spef
	status=0; \
	for mode in func shift; do \
		floor=$$($(OVERLOAD_HOLD_START) HOLD_MODE=$$mode $(OVERLOAD_HOLD) 2>&1 | tee $(PRACH_BUILD)/logs/overload_hold_start_$$mode.log \
			| awk '/block-wide hold/ {print $$(NF-1)}'); \
		[ -n "$$floor" ] || { echo "overload-hold: no start figure in $$mode mode"; exit 1; }; \
		echo "overload-hold: start database $$floor ps in $$mode mode"; \
		$(OVERLOAD_HOLD_FINAL) HOLD_MODE=$$mode HOLD_FLOOR=$$floor $(OVERLOAD_HOLD) \
			> $(PRACH_BUILD)/logs/overload_hold_$(OVERLOAD_HOLD_STAGE)_$$mode.log 2>&1 || status=1; \
		grep '^overload_hold:' $(PRACH_BUILD)/logs/overload_hold_$(OVERLOAD_HOLD_STAGE)_$$mode.log; \
	done; \
	exit $$status

# Own checks on the ECO database
# Every check runs even when one before it fails.
.PHONY: overload-checks overload-signoff
overload-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PRACH_BUILD)/6_overload.v \
		SCAN_CHAINS=$(PRACH_BUILD)/chains_overload.txt || status=1; \
	for corner in SS TT FF; do \
		$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(PRACH_BUILD)/6_overload.odb \
			CLOCK_SPEF=$(OVERLOAD_FINAL_SPEF_DIR)/prach.spef CLOCK_CORNER=$$corner || status=1; \
	done; \
	$(MAKE) --no-print-directory slice-check FINAL=6_overload || status=1; \
	$(MAKE) --no-print-directory vt-mix FINAL=6_overload || status=1; \
	$(MAKE) --no-print-directory utilization FINAL=6_overload || status=1; \
	(cd $(PRACH_ROOT) && CHECK_DB=$(PRACH_BUILD)/6_overload.odb $(CHECK_FLOORPLAN)) || status=1; \
	exit $$status

# Hand-off views of the ECO database
# Each view is written in an OpenROAD session of its own, and each timing
# model in a session of its corner, as for the release. The SPEF is the
# ECO database's own extraction.
OVERLOAD_VIEWS := $(PRACH_ROOT)/build/overload_views
overload_view = cd $(PRACH_ROOT) && VIEW=$(1) $(2) VIEWS_ODB=$(PRACH_BUILD)/6_overload.odb VIEWS_DIR=$(OVERLOAD_VIEWS) \
	openroad -exit -no_init -threads $(VIEW_THREADS) flow/scripts/views.tcl > $(OVERLOAD_VIEWS)/$(3).log 2>&1 \
	|| (tail -20 $(OVERLOAD_VIEWS)/$(3).log; exit 1)

.PHONY: overload-views overload-xcheck overload-readback overload-all
overload-views:
	mkdir -p $(OVERLOAD_VIEWS)
	$(call overload_view,lef,,lef)
	$(call overload_view,netlist,,netlist)
	$(call overload_view,netlist_power,,netlist_power)
	$(call overload_view,sdc,VIEW_MODE=func,sdc_func)
	$(call overload_view,sdc,VIEW_MODE=shift,sdc_shift)
	$(call overload_view,spef,,spef)
	$(call overload_view,liberty,VIEW_CORNER=slow,liberty_slow)
	$(call overload_view,liberty,VIEW_CORNER=typical,liberty_typical)
	$(call overload_view,liberty,VIEW_CORNER=fast,liberty_fast)
	@grep -h '^views:' $(OVERLOAD_VIEWS)/*.log

# Four-state reset simulation of the patched RTL
# The RTL part of the patch is applied to a copy of the released RTL.
OVERLOAD_RTL_PATCH := $(OVERLOAD_DIR)/rtl.patch
overload-xcheck:
	mkdir -p $(OVERLOAD_DIR)
	awk '/^diff --git /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(OVERLOAD_PATCH) > $(OVERLOAD_RTL_PATCH)
	@grep -q '^+++ b/rtl/' $(OVERLOAD_RTL_PATCH) || { echo "overload-xcheck: no RTL change in $(OVERLOAD_PATCH)"; exit 1; }
	$(MAKE) --no-print-directory xcheck XCHECK_PATCH=$(OVERLOAD_RTL_PATCH)

# Read the ECO's views back, and each read-back against a broken copy
overload-readback:
	status=0; \
	$(MAKE) --no-print-directory readback READBACK_VIEWS=$(OVERLOAD_VIEWS) READBACK_GDS=$(PRACH_BUILD)/6_overload.gds \
		READBACK_WORK=$(PRACH_ROOT)/build/overload_readback || status=1; \
	$(MAKE) --no-print-directory readback-faults READBACK_VIEWS=$(OVERLOAD_VIEWS) READBACK_GDS=$(PRACH_BUILD)/6_overload.gds \
		READBACK_WORK=$(PRACH_ROOT)/build/overload_readback || status=1; \
	exit $$status

# Sign-off of the ECO database
OVERLOAD_SIGNOFF_JOBS ?= 6
overload-signoff:
	$(SIGNOFF) run signoff/prach_overload.toml -j $(OVERLOAD_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff-overload

# The whole ECO after the release's build: the patched copy's synthesis,
# the ECO stages, views, sign-off and every own check on the ECO database
# Every check runs even when one before it fails.
overload-all:
	$(MAKE) overload-synth
	$(MAKE) overload-eco
	$(MAKE) overload-views
	status=0; \
	$(MAKE) overload-signoff OVERLOAD_SIGNOFF_JOBS=$(SIGNOFF_JOBS) > $(OVERLOAD_SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	$(OWN_CHECK) overload-checks || status=1; \
	$(OWN_CHECK) overload-xcheck || status=1; \
	$(OWN_CHECK) overload-readback || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(OVERLOAD_SIGNOFF_LOG); \
	exit $$status
OVERLOAD_SIGNOFF_LOG ?= build/signoff-overload.log
