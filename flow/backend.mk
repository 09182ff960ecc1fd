# Physical flow after placement

SHIFT_STAGE = cd $(PRACH_ROOT) && MODE=shift flow/stage.sh
ROUTE_THREADS = 12
ROUTE_STAGE = cd $(PRACH_ROOT) && FLOW_THREADS=$(ROUTE_THREADS) flow/stage.sh
VIEW_THREADS = 4
# The tree stage is pinned to its own thread count, at which its result
# was judged
TREE_THREADS = 4
TREE_STAGE = cd $(PRACH_ROOT) && FLOW_THREADS=$(TREE_THREADS) flow/stage.sh

.PHONY: cts route final eco eco2 eco3 eco4 gds lef netlist sdc spef liberty views signoff

# Clock tree, scan chains by leaf, then repair in the functional mode and
# hold in scan shift
cts: place
	$(TREE_STAGE) 4_tree flow/scripts/cts.tcl $(PRACH_BUILD)/3_place.odb $(PRACH_BUILD)/4_tree.odb
	$(STAGE) 4_stitch flow/scripts/stitch.tcl $(PRACH_BUILD)/4_tree.odb $(PRACH_BUILD)/4_stitch.odb
	$(STAGE) 4_repair flow/scripts/cts_repair.tcl $(PRACH_BUILD)/4_stitch.odb $(PRACH_BUILD)/4_repair.odb
	$(SHIFT_STAGE) 4_scan_enable flow/scripts/scan_enable.tcl $(PRACH_BUILD)/4_repair.odb $(PRACH_BUILD)/4_scan_enable.odb
	$(SHIFT_STAGE) 4_cts flow/scripts/cts_repair.tcl $(PRACH_BUILD)/4_scan_enable.odb $(PRACH_BUILD)/4_cts.odb

# Global routing, then detailed routing from its guides
route: cts
	$(STAGE) 5_grt flow/scripts/route.tcl $(PRACH_BUILD)/4_cts.odb $(PRACH_BUILD)/5_grt.odb
	$(ROUTE_STAGE) 5_route flow/scripts/route.tcl $(PRACH_BUILD)/5_grt.odb $(PRACH_BUILD)/5_route.odb

final: route
	$(STAGE) 6_final flow/scripts/final.tcl $(PRACH_BUILD)/5_route.odb $(PRACH_BUILD)/6_final.odb flow/scripts/fill.tcl flow/scripts/names.tcl

# ECO round on the routed database
# The round reads the final database's parasitics, extracted into their own
# folder (the kit has one set of RC rules, so the slow and the fast corner
# share them), repairs setup and hold with margin and routes what changed.
# ECO_EDITS may name a Tcl file of hand edits to apply instead.
ECO_EDITS ?=
ECO_SPEF_DIR ?= $(PRACH_ROOT)/build/eco_spef
# extract_spef DATABASE FOLDER: parasitics of a routed database for a round
define extract_spef
	mkdir -p $(2)
	cd $(PRACH_ROOT) && VIEW=spef VIEWS_ODB=$(1) VIEWS_DIR=$(2) \
		openroad -exit -no_init -threads $(VIEW_THREADS) flow/scripts/views.tcl > $(2)/spef.log 2>&1 \
		|| (tail -20 $(2)/spef.log; exit 1)
	ln -sfn prach.spef $(2)/SS.spef
	ln -sfn prach.spef $(2)/FF.spef
endef
eco: final
	$(call extract_spef,$(PRACH_BUILD)/6_final.odb,$(ECO_SPEF_DIR))
	cd $(PRACH_ROOT) && FLOW_THREADS=$(ROUTE_THREADS) ECO_EDITS=$(ECO_EDITS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		flow/stage.sh 6_eco flow/scripts/eco.tcl $(PRACH_BUILD)/6_final.odb $(PRACH_BUILD)/6_eco.odb flow/scripts/eco_route.tcl flow/scripts/fill.tcl flow/scripts/names.tcl flow/scripts/useful_skew.tcl $(ECO_EDITS)

# Second ECO round on the first round's routed result
# The first round times the nets that it changes without their wires, so
# its result is extracted again and a second round (flow/scripts/eco_hold.tcl)
# sizes for setup and repairs hold on those parasitics, without clock moves.
ECO2_SPEF_DIR ?= $(PRACH_ROOT)/build/eco2_spef
eco2: eco
	$(call extract_spef,$(PRACH_BUILD)/6_eco.odb,$(ECO2_SPEF_DIR))
	cd $(PRACH_ROOT) && FLOW_THREADS=$(ROUTE_THREADS) ECO_EDITS=flow/scripts/eco_hold.tcl ECO_SPEF_DIR=$(ECO2_SPEF_DIR) \
		flow/stage.sh 6_eco2 flow/scripts/eco.tcl $(PRACH_BUILD)/6_eco.odb $(PRACH_BUILD)/6_eco2.odb flow/scripts/eco_route.tcl flow/scripts/fill.tcl flow/scripts/names.tcl flow/scripts/eco_hold.tcl flow/scripts/useful_skew.tcl

# Third ECO round on the second round's routed result
# The second round's own routing moves wires of nets that it never edited
# (run eco-8), so its result is extracted again and a third round
# (flow/scripts/eco_margin.tcl) repairs hold where that extraction reads
# under the margin.
ECO3_SPEF_DIR ?= $(PRACH_ROOT)/build/eco3_spef
eco3: eco2
	$(call extract_spef,$(PRACH_BUILD)/6_eco2.odb,$(ECO3_SPEF_DIR))
	cd $(PRACH_ROOT) && FLOW_THREADS=$(ROUTE_THREADS) ECO_EDITS=flow/scripts/eco_margin.tcl ECO_SPEF_DIR=$(ECO3_SPEF_DIR) \
		flow/stage.sh 6_eco3 flow/scripts/eco.tcl $(PRACH_BUILD)/6_eco2.odb $(PRACH_BUILD)/6_eco3.odb flow/scripts/eco_route.tcl flow/scripts/fill.tcl flow/scripts/names.tcl flow/scripts/eco_margin.tcl flow/scripts/eco_hold.tcl flow/scripts/useful_skew.tcl

# Fourth ECO round on the third round's routed result
# Sizing in the second and third rounds moves with the routing of the nets
# that it changes, so the fourth round (flow/scripts/eco_launch.tcl) sizes
# nothing: it gives the launching flops of paths still under its limit an
# earlier clock and repairs hold (run signoff-10).
ECO4_SPEF_DIR ?= $(PRACH_ROOT)/build/eco4_spef
eco4: eco3
	$(call extract_spef,$(PRACH_BUILD)/6_eco3.odb,$(ECO4_SPEF_DIR))
	cd $(PRACH_ROOT) && FLOW_THREADS=$(ROUTE_THREADS) ECO_EDITS=flow/scripts/eco_launch.tcl ECO_SPEF_DIR=$(ECO4_SPEF_DIR) \
		flow/stage.sh 6_eco4 flow/scripts/eco.tcl $(PRACH_BUILD)/6_eco3.odb $(PRACH_BUILD)/6_eco4.odb flow/scripts/eco_route.tcl flow/scripts/fill.tcl flow/scripts/names.tcl flow/scripts/eco_launch.tcl flow/scripts/useful_skew.tcl

# Hand-off views
# They are written from the fourth ECO round's database, or from another
# stage with FINAL=6_eco3, FINAL=6_eco2, FINAL=6_eco or FINAL=6_final. Each
# view is written in a session of its own, and each timing model in a
# session of its corner.
FINAL ?= 6_eco4
FINAL_TARGET = $(if $(filter 6_eco4,$(FINAL)),eco4,$(if $(filter 6_eco3,$(FINAL)),eco3,$(if $(filter 6_eco2,$(FINAL)),eco2,$(if $(filter 6_eco,$(FINAL)),eco,final))))
VIEWS_DIR := $(PRACH_ROOT)/build/views
run_view = cd $(PRACH_ROOT) && VIEW=$(1) $(2) VIEWS_ODB=$(PRACH_BUILD)/$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) \
	openroad -exit -no_init -threads $(VIEW_THREADS) flow/scripts/views.tcl > $(VIEWS_DIR)/$(3).log 2>&1 \
	|| (tail -20 $(VIEWS_DIR)/$(3).log; exit 1)

gds: $(FINAL_TARGET)
	cd $(PRACH_ROOT) && klayout -zz -r flow/scripts/gds.py \
		-rd def_file=$(PRACH_BUILD)/$(FINAL).def -rd gds_file=$(PRACH_BUILD)/$(FINAL).gds \
		> $(PRACH_BUILD)/logs/$(FINAL)_gds.log 2>&1 || (tail -20 $(PRACH_BUILD)/logs/$(FINAL)_gds.log; exit 1)
	@grep '^gds:' $(PRACH_BUILD)/logs/$(FINAL)_gds.log

lef netlist spef: $(FINAL_TARGET)
	mkdir -p $(VIEWS_DIR)
	$(call run_view,$@,,$@)
	@grep -h '^views:' $(VIEWS_DIR)/$@.log

sdc: $(FINAL_TARGET)
	mkdir -p $(VIEWS_DIR)
	$(call run_view,sdc,VIEW_MODE=func,sdc_func)
	$(call run_view,sdc,VIEW_MODE=shift,sdc_shift)
	@grep -h '^views:' $(VIEWS_DIR)/sdc_*.log

liberty: spef
	$(call run_view,liberty,VIEW_CORNER=slow,liberty_slow)
	$(call run_view,liberty,VIEW_CORNER=typical,liberty_typical)
	$(call run_view,liberty,VIEW_CORNER=fast,liberty_fast)
	@grep -h '^views:' $(VIEWS_DIR)/liberty_*.log

views: gds lef netlist sdc spef liberty

# Full rebuild, sign-off and the project's own checks
# SIGNOFF_ARGS passes more options to the sign-off run, such as --record.
SIGNOFF_ARGS ?=
# Every check runs even when one before it fails, and the target fails if
# any did. Sign-off runs beside the project's own checks, which only read
# the database and views; its output goes to $(SIGNOFF_LOG) and is printed
# when both are done. Sign-off takes every core (SIGNOFF_JOBS) and the own
# checks run at a lower priority: pinned to 8 cores beside them, its
# layout rule windows had not ended 78 minutes in (signoff-5), where alone
# on the machine the whole sign-off took 67 minutes (signoff-4).
SIGNOFF_JOBS ?= 15
OWN_CHECK = nice -n 10 $(MAKE)
SIGNOFF_LOG ?= build/signoff-prach.log
signoff:
	$(MAKE) synth
	$(MAKE) gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/prach > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	$(OWN_CHECK) xcheck || status=1; \
	$(OWN_CHECK) vt-mix || status=1; \
	$(OWN_CHECK) clock-report CLOCK_ODB=$(PRACH_BUILD)/$(FINAL).odb CLOCK_SPEF=$(VIEWS_DIR)/prach.spef || status=1; \
	$(OWN_CHECK) clock-report CLOCK_ODB=$(PRACH_BUILD)/$(FINAL).odb CLOCK_SPEF=$(VIEWS_DIR)/prach.spef CLOCK_CORNER=TT || status=1; \
	$(OWN_CHECK) clock-report CLOCK_ODB=$(PRACH_BUILD)/$(FINAL).odb CLOCK_SPEF=$(VIEWS_DIR)/prach.spef CLOCK_CORNER=FF || status=1; \
	$(OWN_CHECK) scan-shift SCAN_NETLIST=$(PRACH_BUILD)/$(FINAL).v SCAN_CHAINS=$(PRACH_BUILD)/chains.txt || status=1; \
	$(OWN_CHECK) utilization || status=1; \
	$(OWN_CHECK) slice-check || status=1; \
	$(OWN_CHECK) fault-checks || status=1; \
	$(OWN_CHECK) check-floorplan || status=1; \
	$(OWN_CHECK) readback || status=1; \
	$(OWN_CHECK) readback-faults || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status
