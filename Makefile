# calvia_ppu implementation: synthesis in OpenROAD-flow-scripts, then our own
# OpenROAD stages.  Each stage writes its database under build/calvia_ppu/.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_ROOT)/build/calvia_ppu
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PROJECT_ROOT BUILD_DIR FLOW_HOME

RTL := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
CONSTRAINTS := $(wildcard $(PROJECT_ROOT)/constraints/*)
STAGE := $(PROJECT_ROOT)/flow/run_stage.sh
LOAD := $(PROJECT_ROOT)/flow/load.tcl $(STAGE)

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a checksum of its inputs and is
# rewritten only when that checksum changes.
STAMPS := $(BUILD_DIR)/stamps
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/calvia_ppu/base
# The platform resets DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: FORCE ci synth floorplan pdn scan place global-place ci-flow check-floorplan \
        slvt-share loop-path corner-density picture clean

synth: $(BUILD_DIR)/synth.v

$(eval $(call stamp_rule,synth,$(RTL) $(PROJECT_ROOT)/flow/config.mk))
$(eval $(call stamp_rule,floorplan,$(PROJECT_ROOT)/flow/floorplan.tcl $(LOAD)))
$(eval $(call stamp_rule,pdn,$(PROJECT_ROOT)/flow/pdn.tcl $(LOAD)))
$(eval $(call stamp_rule,scan,$(PROJECT_ROOT)/flow/scan_replace.tcl $(LOAD)))
$(eval $(call stamp_rule,global_place,$(PROJECT_ROOT)/flow/global_place.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,place,$(PROJECT_ROOT)/flow/place.tcl $(CONSTRAINTS) $(LOAD)))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	timeout 5400 $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v \
	  > $(BUILD_DIR)/logs/synth.log 2>&1 || (tail -n 30 $(BUILD_DIR)/logs/synth.log; exit 1)
	cp $(ORFS_WORK)/reports/asap7/calvia_ppu/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, power grid and scan flops
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan.sum
	$(STAGE) floorplan

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/pdn.sum
	$(STAGE) pdn

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/pdn.odb $(STAMPS)/scan.sum
	$(STAGE) scan_replace

# Placement
place: $(BUILD_DIR)/place.odb
global-place: $(BUILD_DIR)/global_place.odb

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan.odb $(STAMPS)/global_place.sum
	$(STAGE) global_place

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(STAMPS)/place.sum
	$(STAGE) place

# Checks and figures
check-floorplan: $(BUILD_DIR)/global_place.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_floorplan.py $(BUILD_DIR)/global_place.def

slvt-share: $(BUILD_DIR)/place.odb
	DATABASE=place $(STAGE) $(PROJECT_ROOT)/scripts/slvt_share.tcl

corner-density: $(BUILD_DIR)/place.odb
	DATABASE=place $(STAGE) $(PROJECT_ROOT)/scripts/corner_density.tcl

loop-path: $(BUILD_DIR)/place.odb
	DATABASE=place $(STAGE) $(PROJECT_ROOT)/scripts/loop_path.tcl

picture: $(BUILD_DIR)/place.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/picture.py $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png

# CI: the flow through global placement, then its checks in each mode and
# the floorplan targets.  A constraint that matches nothing only warns in
# OpenSTA, so its messages are looked for in the logs.
UNMATCHED := STA-(0363|0364|0365|0366|0367|0368|0369|0471)

ci-flow: $(BUILD_DIR)/global_place.odb
	for mode in func shift; do \
	  MODE=$$mode LOG_NAME=ci_checks_$$mode DATABASE=global_place $(STAGE) ci_checks || exit 1; \
	  if grep -E '$(UNMATCHED)' $(BUILD_DIR)/logs/ci_checks_$$mode.log; then \
	    echo "constraints of $$mode name objects that do not exist"; exit 1; fi; \
	done
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_floorplan.py $(BUILD_DIR)/global_place.def

clean:
	rm -rf $(BUILD_DIR)

# The README's test command: the function checks with mutants, the flow
# through global placement with its checks, and the early sign-off run on
# the placed database.  Each signoff run has its own output folder.
SIGNOFF_THREADS ?= 8

ci:
	$(PYTHON_EXE) $(PROJECT_ROOT)/model/test_ppu_model.py
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/gen_cases.py --check
	bash $(PROJECT_ROOT)/scripts/lint.sh
	signoff run signoff/calvia_ppu.toml --only lock,design,bench,mutants \
	  --out build/signoff/ci-function -j $(SIGNOFF_THREADS)
	$(MAKE) ci-flow
	signoff run signoff/calvia_ppu.toml --early $(BUILD_DIR)/global_place.odb \
	  --out build/signoff/ci-early -j $(SIGNOFF_THREADS)
