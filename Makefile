# calvia_ppu implementation: synthesis in OpenROAD-flow-scripts, then our own
# OpenROAD stages.  Each stage writes its database under build/calvia_ppu/.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_ROOT)/build/calvia_ppu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
export PROJECT_ROOT BUILD_DIR FLOW_HOME

# Speed grades, each with its sign-off configuration and core period in
# ps.  The layout is closed once, at the 1,050 MHz grade's period, and
# signed off at both.  The checks that read the functional constraints
# take the period from CORE_PERIOD; the flow's stages always use 952.
GRADES := calvia_ppu:1000 calvia_ppu_1050:952
export CORE_PERIOD ?= 952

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
        ci-sources ci-function ci-function-1050 ci-early ci-early-1050 ci-checks-func ci-checks-shift \
        stitch cts global-route route eco final gds clock-tree utilization scan-shift \
        slvt-share loop-path corner-density picture clean signoff release four-state check-floorplan-final views

synth: $(BUILD_DIR)/synth.v

$(eval $(call stamp_rule,synth,$(RTL) $(PROJECT_ROOT)/flow/config.mk))
$(eval $(call stamp_rule,floorplan,$(PROJECT_ROOT)/flow/floorplan.tcl $(LOAD)))
$(eval $(call stamp_rule,pdn,$(PROJECT_ROOT)/flow/pdn.tcl $(LOAD)))
$(eval $(call stamp_rule,scan,$(PROJECT_ROOT)/flow/scan_replace.tcl $(LOAD)))
$(eval $(call stamp_rule,global_place,$(PROJECT_ROOT)/flow/global_place.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,scan_stitch,$(PROJECT_ROOT)/flow/scan_stitch.tcl $(LOAD)))
$(eval $(call stamp_rule,place,$(PROJECT_ROOT)/flow/place.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,cts,$(PROJECT_ROOT)/flow/cts.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,global_route,$(PROJECT_ROOT)/flow/global_route.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,route,$(PROJECT_ROOT)/flow/detail_route.tcl $(LOAD)))
$(eval $(call stamp_rule,eco,$(PROJECT_ROOT)/flow/eco.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,final,$(PROJECT_ROOT)/flow/final.tcl $(CONSTRAINTS) $(LOAD)))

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

# Scan chains are stitched by location once cells have their places
stitch: $(BUILD_DIR)/stitched.odb

$(BUILD_DIR)/stitched.odb: $(BUILD_DIR)/global_place.odb $(STAMPS)/scan_stitch.sum
	$(STAGE) scan_stitch

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/stitched.odb $(STAMPS)/place.sum
	$(STAGE) place

# Clock tree, routing and the final database
cts: $(BUILD_DIR)/cts.odb
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(STAMPS)/cts.sum
	$(STAGE) cts

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/global_route.sum
	$(STAGE) global_route

# Detailed routing took over two hours on 8 threads in F1, beyond the
# stages' default time-out.  Its thread count is fixed, since the router's
# result depends on it.
ROUTE_THREADS ?= 12
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb $(STAMPS)/route.sum
	STAGE_TIMEOUT=21600 THREADS=$(ROUTE_THREADS) $(STAGE) detail_route

# Timing ECO on the routed database, a copy of it when no repair is needed
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(STAMPS)/eco.sum
	STAGE_TIMEOUT=14400 THREADS=$(ROUTE_THREADS) $(STAGE) eco

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/eco.odb $(STAMPS)/final.sum
	$(STAGE) final

# GDS: the DEF streamed by KLayout with the kit's cell layouts.  The
# SRAM has no layout in the kit and stays an empty cell.
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BUILD_DIR)/klayout_tech.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=calvia_ppu -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1)
	mv $(BUILD_DIR)/6_final.tmp.gds $@

# Hand-off views for the transcoder top, from the final database: the GDS,
# the LEF abstract, the netlist, the SPEF of each corner, the constraints of
# each mode and the Liberty of each corner.  The extraction runs first: the
# timing views read its SPEF and the mode constraints measure the clock
# arrivals on it.  Each Liberty corner has a session of its own.
VIEWS := $(BUILD_DIR)/views

$(eval $(call stamp_rule,views_abstract,$(PROJECT_ROOT)/flow/views_abstract.tcl $(LOAD)))
$(eval $(call stamp_rule,views_extract,$(PROJECT_ROOT)/flow/views_extract.tcl $(CONSTRAINTS) $(LOAD)))
$(eval $(call stamp_rule,views_timing,$(PROJECT_ROOT)/flow/views_timing.tcl $(CONSTRAINTS) $(LOAD)))

views: $(BUILD_DIR)/6_final.gds $(VIEWS)/calvia_ppu.lef $(VIEWS)/calvia_ppu.v \
       $(VIEWS)/calvia_ppu_ss.lib $(VIEWS)/calvia_ppu_tt.lib $(VIEWS)/calvia_ppu_ff.lib \
       $(foreach grade,$(GRADES),$(foreach mode,func shift,$(VIEWS)/$(word 1,$(subst :, ,$(grade)))_$(mode).sdc))

$(VIEWS)/calvia_ppu.lef: $(BUILD_DIR)/6_final.odb $(STAMPS)/views_abstract.sum
	DATABASE=6_final $(STAGE) views_abstract

# The netlist is written last, after the three SPEF files.
$(VIEWS)/calvia_ppu.v: $(BUILD_DIR)/6_final.odb $(STAMPS)/views_extract.sum
	DATABASE=6_final $(STAGE) views_extract

# Constraints of each mode at each grade
$(VIEWS)/calvia_ppu_%.sdc: $(VIEWS)/calvia_ppu.v
	DATABASE=6_final MODE=$* CORE_PERIOD=1000 VIEW_NAME=calvia_ppu LOG_NAME=views_sdc_$* \
	  $(STAGE) views_extract

$(VIEWS)/calvia_ppu_1050_%.sdc: $(VIEWS)/calvia_ppu.v
	DATABASE=6_final MODE=$* CORE_PERIOD=952 VIEW_NAME=calvia_ppu_1050 LOG_NAME=views_sdc_1050_$* \
	  $(STAGE) views_extract

$(VIEWS)/calvia_ppu_ss.lib: $(VIEWS)/calvia_ppu.v $(STAMPS)/views_timing.sum
	DATABASE=6_final CORNERS=slow LOG_NAME=views_timing_slow $(STAGE) views_timing

$(VIEWS)/calvia_ppu_tt.lib: $(VIEWS)/calvia_ppu.v $(STAMPS)/views_timing.sum
	DATABASE=6_final CORNERS=typical LOG_NAME=views_timing_typical $(STAGE) views_timing

$(VIEWS)/calvia_ppu_ff.lib: $(VIEWS)/calvia_ppu.v $(STAMPS)/views_timing.sum
	DATABASE=6_final CORNERS=fast LOG_NAME=views_timing_fast $(STAGE) views_timing

# Checks and figures
check-floorplan: $(BUILD_DIR)/global_place.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_floorplan.py $(BUILD_DIR)/global_place.def

CHECK_DATABASE ?= place

slvt-share: $(BUILD_DIR)/$(CHECK_DATABASE).odb
	DATABASE=$(CHECK_DATABASE) $(STAGE) $(PROJECT_ROOT)/scripts/slvt_share.tcl

corner-density: $(BUILD_DIR)/$(CHECK_DATABASE).odb
	DATABASE=$(CHECK_DATABASE) $(STAGE) $(PROJECT_ROOT)/scripts/corner_density.tcl

loop-path: $(BUILD_DIR)/$(CHECK_DATABASE).odb
	DATABASE=$(CHECK_DATABASE) $(if $(SPEF),SPEF=$(SPEF)) $(STAGE) $(PROJECT_ROOT)/scripts/loop_path.tcl

# Clock tree figures in both modes at every corner.  CLOCK_DATABASE names
# the stage, and SPEF its extracted parasitics once the design is routed.
CLOCK_DATABASE ?= cts
clock-tree: $(BUILD_DIR)/$(CLOCK_DATABASE).odb
	status=0; for mode in func shift; do \
	  DATABASE=$(CLOCK_DATABASE) MODE=$$mode CORNERS="slow typical fast" SPEF="$(SPEF)" \
	    THREADS=4 LOG_NAME=clock_tree_$(CLOCK_DATABASE)_$${mode}_$(CORE_PERIOD) \
	    $(STAGE) $(PROJECT_ROOT)/scripts/clock_tree.tcl || status=1; \
	done; exit $$status

# Shift through every chain of the final netlist
scan-shift: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py $(BUILD_DIR)/final.v \
	  $(BUILD_DIR)/reports/scan_chains.txt $(BUILD_DIR)/scan_shift

UTILIZATION_DATABASE ?= place
utilization: $(BUILD_DIR)/$(UTILIZATION_DATABASE).odb
	DATABASE=$(UTILIZATION_DATABASE) THREADS=1 $(STAGE) $(PROJECT_ROOT)/scripts/utilization.tcl

picture: $(BUILD_DIR)/place.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/picture.py $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png

# CI: the flow through global placement, then its checks in each mode and
# the floorplan targets.  A constraint that matches nothing only warns in
# OpenSTA, so its messages are looked for in the logs.
UNMATCHED := STA-(0363|0364|0365|0366|0367|0368|0369|0471)

ci-flow: ci-checks-func ci-checks-shift check-floorplan

# Checks in each mode
CI_CHECK_THREADS ?= 2
ci-checks-func ci-checks-shift: ci-checks-%: $(BUILD_DIR)/global_place.odb
	MODE=$* LOG_NAME=ci_checks_$* DATABASE=global_place THREADS=$(CI_CHECK_THREADS) $(STAGE) ci_checks
	@if grep -E '$(UNMATCHED)' $(BUILD_DIR)/logs/ci_checks_$*.log; then \
	  echo "constraints of $* name objects that do not exist"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)

# Sign-off: every stage and the hand-off views, then the sign-off run in
# both modes at every corner, recorded in runs/signoff.csv, with the
# project's own checks on the final layout beside it.  The views come first
# because the run compares them with the committed ones.  Every check runs even when
# another fails, and the target fails at the end if any did.
FINAL_SPEF := $(BUILD_DIR)/views/calvia_ppu_ss.spef
FINAL_CHECKS := scan-shift four-state loop-path slvt-share utilization clock-tree check-floorplan-final

four-state:
	bash $(PROJECT_ROOT)/scripts/four_state.sh

check-floorplan-final: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_floorplan.py $(BUILD_DIR)/6_final.def

# Each grade's sign-off run has its own output folder under build/signoff,
# and the two run side by side.  The checks that read the period run at
# both grades.
GRADE_CHECKS := loop-path clock-tree
SIGNOFF_GRADE_THREADS ?= 6

signoff: $(BUILD_DIR)/6_final.gds
	@status=0; failed=""; runs=""; \
	$(MAKE) views || { status=1; failed="$$failed views"; }; \
	for grade in $(GRADES); do \
	  name=$${grade%%:*}; \
	  signoff run signoff/$$name.toml --record -j $(SIGNOFF_GRADE_THREADS) \
	    > $(BUILD_DIR)/logs/signoff_run_$$name.log 2>&1 & runs="$$runs $$!:$$name"; \
	done; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check CHECK_DATABASE=6_final CLOCK_DATABASE=6_final UTILIZATION_DATABASE=6_final \
	    SPEF=$(FINAL_SPEF) || { status=1; failed="$$failed $$check"; }; \
	done; \
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) $$check CHECK_DATABASE=6_final CLOCK_DATABASE=6_final SPEF=$(FINAL_SPEF) \
	    CORE_PERIOD=1000 || { status=1; failed="$$failed $$check@1000"; }; \
	done; \
	for run in $$runs; do \
	  wait $${run%%:*} || { status=1; failed="$$failed signoff:$${run#*:}"; }; \
	  tail -n 60 $(BUILD_DIR)/logs/signoff_run_$${run#*:}.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed:$$failed"; fi; \
	exit $$status

# The release bars of both grades on the same build, side by side
release:
	@status=0; runs=""; for grade in $(GRADES); do \
	  name=$${grade%%:*}; \
	  signoff run signoff/$$name.toml --release --out build/signoff/release_$$name \
	    -j $(SIGNOFF_GRADE_THREADS) > $(BUILD_DIR)/logs/release_$$name.log 2>&1 & runs="$$runs $$!:$$name"; \
	done; \
	for run in $$runs; do \
	  wait $${run%%:*} || status=1; \
	  tail -n 40 $(BUILD_DIR)/logs/release_$${run#*:}.log; \
	done; exit $$status

# The README's test command: the function checks with mutants, the flow
# through global placement with its checks, and the early sign-off run on
# the placed database.  Each signoff run has its own output folder.
SIGNOFF_THREADS ?= 8

# Every part of CI side by side.  Make keeps going past a failure so that
# every check reports, and prints each target's output whole when it ends.
ci:
	@$(MAKE) --no-print-directory -k -j 7 -O ci-sources ci-function ci-function-1050 ci-flow \
	  ci-early ci-early-1050 || { echo "make ci: failed"; exit 1; }

# The checks beside the flow run at low priority, so that a loaded host
# gives the flow its cores first; they still end long before it.
BACKGROUND := nice -n 10

ci-sources:
	$(BACKGROUND) $(PYTHON_EXE) $(PROJECT_ROOT)/model/test_ppu_model.py
	$(BACKGROUND) $(PYTHON_EXE) $(PROJECT_ROOT)/tests/gen_cases.py --check
	$(BACKGROUND) bash $(PROJECT_ROOT)/scripts/lint.sh
	$(BACKGROUND) bash $(PROJECT_ROOT)/scripts/four_state.sh

# The signoff runs get no make flags, so that no make inside them joins
# this make's job slots.
ci-function:
	@mkdir -p $(BUILD_DIR)/logs
	@MAKEFLAGS= $(BACKGROUND) signoff run signoff/calvia_ppu.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci-function -j $(SIGNOFF_THREADS) \
	  > $(BUILD_DIR)/logs/ci_function.log 2>&1; status=$$?; \
	cat $(BUILD_DIR)/logs/ci_function.log; exit $$status

ci-early: $(BUILD_DIR)/global_place.odb
	MAKEFLAGS= signoff run signoff/calvia_ppu.toml --early $(BUILD_DIR)/global_place.odb \
	  --out build/signoff/ci-early -j $(SIGNOFF_THREADS)

# The 1,050 MHz grade: its bench at 952 ps, and its early run
ci-function-1050:
	@mkdir -p $(BUILD_DIR)/logs
	@MAKEFLAGS= $(BACKGROUND) signoff run signoff/calvia_ppu_1050.toml --only lock,design,bench \
	  --out build/signoff/ci-function-1050 -j $(SIGNOFF_THREADS) \
	  > $(BUILD_DIR)/logs/ci_function_1050.log 2>&1; status=$$?; \
	cat $(BUILD_DIR)/logs/ci_function_1050.log; exit $$status

ci-early-1050: $(BUILD_DIR)/global_place.odb
	MAKEFLAGS= signoff run signoff/calvia_ppu_1050.toml --early $(BUILD_DIR)/global_place.odb \
	  --out build/signoff/ci-early-1050 -j $(SIGNOFF_THREADS)
