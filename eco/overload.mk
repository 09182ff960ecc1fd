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
