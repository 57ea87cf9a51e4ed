GATESYN := gatesyn
LAYPNR = $(or $(shell command -v laypnr),$(error laypnr is not on the PATH))
EQCHECK := eqcheck

SYNTH_THREADS := 8
FLOW_THREADS := 8
EQUIV_THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/base

# synthesis, rebuilt when the entry count changes
$(SYNTH_DIR)/entries: FORCE
	@mkdir -p $(@D)
	@echo $(ENTRIES) | cmp -s - $@ || echo $(ENTRIES) > $@

# the RTL is copied first, so that the equivalence check reads what synthesis read
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SENSOR_LIB) $(SENSOR_LEF) $(SYNTH_DIR)/entries
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_RTL="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(abspath $(FUNC_SDC)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SENSOR_LIB=$(abspath $(SENSOR_LIB)) SENSOR_LEF=$(abspath $(SENSOR_LEF)) ENTRIES=$(ENTRIES) DESIGN=$(DESIGN) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	touch $@

# place and route flow; gatesyn's netlist stands in for the flow's own synthesis, whose
# stamp is kept older than the netlist so that the flow never runs it
$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil:
	@mkdir -p $(@D)
	@touch -d 2000-01-01 $@

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN=$(DESIGN) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
	SENSOR_LEF=$(abspath $(SENSOR_LEF)) SENSOR_LIB=$(abspath $(SENSOR_LIB)) YOSYS_DEPENDENCIES= \
	SENSOR_FAST_LIB=$(abspath $(SENSOR_FAST_LIB)) \
	PRE_RESIZE_TCL=$(CURDIR)/tools/place_price.tcl ROUTER_TCL=$(CURDIR)/tools/router.tcl \
	CTS_BOUND="$(CTS_BOUND)" POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl \
	PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/port_buffers.tcl KEEP_PORT_BUFFERS=$(KEEP_PORT_BUFFERS)

# repairs may take out a port's buffer where that gains time, unless told to keep them all
KEEP_PORT_BUFFERS ?= 0

# laypnr's tree builder spends skew on timing unless bounded, in ps
CTS_BOUND := -max_skew 30

FLOW_INPUTS = $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# a DEF beside each stage's database, and the netlist of the placed design
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$@ $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) tools/export.tcl \
	  > $(FLOW_LOGS)/export_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/export_$*.log; exit 1; }

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	EXPORT_ODB=$< EXPORT_DEF=$(FLOW_RESULTS)/3_place.def EXPORT_NETLIST=$@ \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) tools/export.tcl \
	  > $(FLOW_LOGS)/export_3_place_netlist.log 2>&1 || { tail -20 $(FLOW_LOGS)/export_3_place_netlist.log; exit 1; }

.PHONY: flow-floorplan flow-place
flow-floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def

flow-place: $(FLOW_INPUTS)
	$(ORFS) place
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_3_place_gp.def \
	  $(FLOW_RESULTS)/3_place.v

# clock tree, routing and GDS, each stage with its DEF; a stage whose inputs changed starts again
.PHONY: flow-cts flow-route flow-final flow-gds
flow-cts: flow-place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.def

flow-route: flow-cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_route.def

flow-final: flow-route
	$(ORFS) $(addprefix $(CURDIR)/$(FLOW_RESULTS)/,6_final.def 6_final.v 6_final.sdc)

flow-gds: flow-final
	$(ORFS) gds

# equivalence of the placed netlist with the RTL: eqcheck refuses linked paths and inputs in
# its working folder, so it runs in the real build folder with its inputs one folder below
EQUIV_DIR := $(FLOW_BUILD)/equiv
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 \
	SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123, \
	asap7sc7p5t_$(group).lib))

.PHONY: flow-equiv
flow-equiv: $(FLOW_RESULTS)/3_place.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	$(foreach lib,$(EQUIV_LIBS),zcat -f $(wildcard $(PLATFORM_DIR)/lib/NLDM/$(lib)*) > $(EQUIV_DIR)/in/lib/$(lib);)
	cp $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(EQUIV_DIR)/in/lib/
	cp $(SENSOR_LIB) $(EQUIV_DIR)/in/lib/droop_sensor.lib
	$(GATESYN) ref --top $(DESIGN) -G ENTRIES=$(ENTRIES) --unit-per-file \
	  --blackbox droop_sensor --blackbox fakeregfile_32x46 --remove-port scan_out \
	  $(foreach lib,$(EQUIV_LIBS) fakeregfile_32x46.lib droop_sensor.lib,--lib $(EQUIV_DIR)/in/lib/$(lib)) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/,\s*scan_out\s*,/,/; s/\boutput\s*(\[\d+:0\])?\s*scan_out;/wire $$1 scan_out;/' \
	  $(FLOW_RESULTS)/3_place.v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's/@THREADS@/$(EQUIV_THREADS)/; s/@TOP@/$(DESIGN)/' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# simulation of the testbench in poppy, with the file list taken from design.json
BENCH_DIR := $(BUILD)/bench
POPPY := poppy
POPPY_THREADS := 4
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TEST ?= workload
PLUSARGS ?=

$(BENCH_DIR)/files.f: design.json signoff/torun_iq.toml signoff/torun_iq.common.toml signoff/torun_iq.release.toml scripts/bench_files.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/bench_files.py > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: bench-sim bench-sizes
bench-sim: $(BENCH_DIR)/files.f
	$(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(BENCH_DIR)/poppy \
	  -v $(ICG_MODEL) -f $< --top torun_iq_tb +test=$(TEST) $(PLUSARGS) +period_ns=1.176

# the sustained workload at the smallest and largest entry counts, on a copy of the top
# whose default entry count is changed, since the bench overrides no parameter
SIZES := 48 80
bench-sizes: $(BENCH_DIR)/files.f
	@for size in $(SIZES); do \
	  mkdir -p $(BENCH_DIR)/size$$size; \
	  sed -e "s/parameter int ENTRIES = [0-9]*/parameter int ENTRIES = $$size/" rtl/torun_iq.sv \
	    > $(BENCH_DIR)/size$$size/torun_iq.sv; \
	  sed -e "s|^rtl/torun_iq.sv$$|$(BENCH_DIR)/size$$size/torun_iq.sv|" $< > $(BENCH_DIR)/size$$size/files.f; \
	  $(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	    --cache $(BENCH_DIR)/size$$size/poppy -v $(ICG_MODEL) -f $(BENCH_DIR)/size$$size/files.f \
	    --top torun_iq_tb +test=workload +entries=$$size +period_ns=1.176 \
	    > $(BENCH_DIR)/size$$size/workload.log 2>&1 || { tail -20 $(BENCH_DIR)/size$$size/workload.log; exit 1; }; \
	  echo "ENTRIES $$size: $$(grep -h 'FIGURE issue_per_cycle' $(BENCH_DIR)/size$$size/workload.log) $$(tail -1 $(BENCH_DIR)/size$$size/workload.log)"; \
	done

# timing ECO on the routed database. It writes the fill stage of a flow variant of its own,
# whose final report and GDS merge are the flow's.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)

# the functional ECO of release 1.1, further down
ECO1_VARIANT := eco1
ECO1_RESULTS := $(FLOW_BUILD)/results/asap7/torun_iq/$(ECO1_VARIANT)
ECO1_LOGS := $(FLOW_BUILD)/logs/asap7/torun_iq/$(ECO1_VARIANT)

# laypnr's setup repair also moves cells along late paths and places a crowded die again, and
# its hold repair pads ends that meet the margin against coupling. A routed database gets none
# of these, so that an ECO with nothing to mend changes nothing.
ECO_SETUP_ARGS := -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS := -skip_cell_moves -skip_placing_again -hold_missed_only

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT_ODB=$(abspath $<) \
	  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > /dev/null \
	  || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/final.tcl flow/report_final.tcl flow/summary.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

.PHONY: flow-eco flow-eco-gds
flow-eco: flow-final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

flow-eco-gds: flow-eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# hand-off views of the level's final layout, each named after the level: release 1.1's
# functional ECO for torun_iq, and the timing ECO stage for any other level.
# VIEWS_INPUT=$(ECO_RESULTS) gives those of release 1.0, and any other finished results
# folder is read as it is.
FINAL_RESULTS = $(if $(filter torun_iq,$(DESIGN)),$(ECO1_RESULTS),$(ECO_RESULTS))
VIEWS_INPUT ?= $(FINAL_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS := 4
VIEWS_LAYOUT = $(if $(filter $(abspath $(ECO_RESULTS)),$(abspath $(VIEWS_INPUT))),flow-eco-gds) \
	$(if $(filter $(abspath $(ECO1_RESULTS)),$(abspath $(VIEWS_INPUT))),flow-eco1-gds)
VIEWS = $(addprefix $(VIEWS_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN).lef \
	$(DESIGN)_ss.lib $(DESIGN)_tt.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	droop_sensor.lef droop_sensor_ss.lib droop_sensor_tt.lib droop_sensor_ff.lib droop_sensor.sv)

VIEWS_RUN = $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_READ = VIEWS_ODB=$(abspath $(VIEWS_INPUT))/6_final.odb VIEWS_SPEF=$(abspath $(VIEWS_INPUT))/6_final.spef
VIEWS_DATABASE = $(VIEWS_INPUT)/6_final.odb $(VIEWS_INPUT)/6_final.spef

.PHONY: flow-views
flow-views: $(VIEWS_LAYOUT)
	$(MAKE) --no-print-directory $(VIEWS)

# merged GDS, netlist and parasitics as the flow wrote them
$(addprefix $(VIEWS_DIR)/$(DESIGN).,gds v spef): $(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_INPUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/droop_sensor%: views/droop_sensor%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/droop_sensor.sv: rtl/droop_sensor.sv
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_INPUT)/6_final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(abspath $<) VIEWS_LEF=$(abspath $@) $(VIEWS_RUN) flow/abstract.tcl \
	  > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }

# cell libraries of each corner as the flow lists them. The flow has no typical list, so the
# kit's is taken with the macros' typical views.
VIEWS_CELLS_ss := SLOW_LIB_FILES
VIEWS_CELLS_tt := TC_NLDM_LIB_FILES
VIEWS_CELLS_ff := FAST_LIB_FILES
VIEWS_MACROS_tt = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(abspath views/droop_sensor_tt.lib)

.PRECIOUS: $(VIEWS_LOGS)/%.libs
$(VIEWS_LOGS)/%.libs: flow/config.mk
	@mkdir -p $(@D)
	$(ORFS) print-$(VIEWS_CELLS_$*) | sed -n 's/^$(VIEWS_CELLS_$*): //p' > $@.new
	test -s $@.new
	$(if $(VIEWS_MACROS_$*),echo $(VIEWS_MACROS_$*) >> $@.new)
	mv $@.new $@

# one SDC for each mode, standing alone, from the constraints beside the level's functional ones
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(dir $(FUNC_SDC))%.sdc $(VIEWS_DATABASE) $(VIEWS_LOGS)/ss.libs flow/mode_sdc.tcl
	$(VIEWS_READ) VIEWS_LIBS=$(VIEWS_LOGS)/ss.libs VIEWS_MODE=$* VIEWS_CONSTRAINTS=$(abspath $<) \
	VIEWS_SDC=$(abspath $@) $(VIEWS_RUN) flow/mode_sdc.tcl \
	  > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# a timing model for each corner, in a session of its own. The inputs' driving cell is left
# out, since the model would count its delay into every arc.
$(VIEWS_LOGS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	! grep -q set_driving_cell $@.new
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_LOGS)/model.sdc $(VIEWS_LOGS)/%.libs $(VIEWS_DATABASE) flow/timing_model.tcl
	$(VIEWS_READ) VIEWS_LIBS=$(VIEWS_LOGS)/$*.libs VIEWS_CORNER=$* VIEWS_CONSTRAINTS=$(abspath $<) \
	VIEWS_LIB=$(abspath $@) $(VIEWS_RUN) flow/timing_model.tcl \
	  > $(VIEWS_LOGS)/model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }

# functional ECO of release 1.1 on the routed database of release 1.0, in a flow variant of its
# own, so that release 1.0 stays as it is. The timing ECO stage then runs on its database.
$(ECO1_RESULTS)/eco1_points.tcl: $(ECO_RESULTS)/6_final.v scripts/eco1_points.py
	@mkdir -p $(@D)
	python3 scripts/eco1_points.py $< $@.new > $(@D)/eco1_points.log 2>&1 || { cat $(@D)/eco1_points.log; exit 1; }
	cat $(@D)/eco1_points.log
	mv $@.new $@

# a damaged copy of the script runs as a variant of its own (tests/cases/eco1)
ECO1_SCRIPT ?= flow/eco1.tcl

$(ECO1_RESULTS)/6_0_eco1.odb: $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_points.tcl $(ECO1_SCRIPT)
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) ECO1_INPUT_ODB=$(abspath $<) \
	  ECO1_POINTS=$(abspath $(ECO1_RESULTS)/eco1_points.tcl) \
	  RUN_SCRIPT=$(abspath $(ECO1_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco1 run > /dev/null \
	  || { tail -30 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_eco1.odb flow/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) ECO_INPUT_ODB=$(abspath $<) \
	  ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > /dev/null \
	  || { tail -30 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb flow/final.tcl flow/report_final.tcl flow/summary.tcl
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds

.PHONY: flow-eco1 flow-eco1-gds
flow-eco1: flow-eco
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.def

flow-eco1-gds: flow-eco1
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

# static drop at the placement from the flow's own power-grid analysis, each rail fed at the
# bumps of the level's sign-off configuration, at the typical corner
IR_PLACE_DIR := $(FLOW_BUILD)/ir_place
IR_CONFIG ?= signoff/$(DESIGN).toml

.PHONY: flow-ir-place
flow-ir-place: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(IR_CONFIG) flow/ir_place.tcl \
  scripts/ir_sources.py scripts/ir_summary.py
	rm -rf $(IR_PLACE_DIR)
	mkdir -p $(IR_PLACE_DIR)
	python3 scripts/ir_sources.py $(IR_CONFIG) VDD 0.7 > $(IR_PLACE_DIR)/VDD.src
	python3 scripts/ir_sources.py $(IR_CONFIG) VSS 0.0 > $(IR_PLACE_DIR)/VSS.src
	$(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p' > $(IR_PLACE_DIR)/tt.libs
	test -s $(IR_PLACE_DIR)/tt.libs
	echo $(VIEWS_MACROS_tt) >> $(IR_PLACE_DIR)/tt.libs
	IR_DIR=$(abspath $(IR_PLACE_DIR)) IR_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) \
	IR_LIBS=$(abspath $(IR_PLACE_DIR)/tt.libs) IR_SDC=$(abspath $(FUNC_SDC)) \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/ir_place.tcl > $(IR_PLACE_DIR)/ir.log 2>&1 \
	  || { tail -20 $(IR_PLACE_DIR)/ir.log; exit 1; }
	python3 scripts/ir_summary.py $(IR_PLACE_DIR) $(FLOW_RESULTS)/3_place.def | tee $(IR_PLACE_DIR)/summary.txt
