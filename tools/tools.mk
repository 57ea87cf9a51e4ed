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
MANIFESTS := $(FLOW_BUILD)/manifests

# synthesis, on a copy of the RTL so that the equivalence check reads what synthesis read
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
SYNTH_SETTINGS = DESIGN=$(DESIGN) ENTRIES=$(ENTRIES) SYNTH_THREADS=$(SYNTH_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_HELPER_DIR=$(SDC_HELPER_DIR)

$(SYNTH_DIR)/inputs.sha256: tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SENSOR_LIB) $(SENSOR_LEF) FORCE
	$(call manifest,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SYNTH_RTL="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SENSOR_LIB=$(abspath $(SENSOR_LIB)) SENSOR_LEF=$(abspath $(SENSOR_LEF)) $(SYNTH_SETTINGS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	touch $@

# place and route flow, with gatesyn's netlist in place of the flow's own synthesis. Each
# stage is started by the flow's do- target, which runs its steps without looking at file
# dates, and the manifest of its inputs decides whether it runs.
FLOW_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN=$(DESIGN) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
	SENSOR_LEF=$(abspath $(SENSOR_LEF)) SENSOR_LIB=$(abspath $(SENSOR_LIB)) YOSYS_DEPENDENCIES= \
	SENSOR_FAST_LIB=$(abspath $(SENSOR_FAST_LIB))
PLACE_SETTINGS = PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/port_buffers.tcl KEEP_PORT_BUFFERS=$(KEEP_PORT_BUFFERS) \
	PRE_RESIZE_TCL=$(CURDIR)/tools/place_price.tcl
CTS_SETTINGS = ROUTER_TCL=$(CURDIR)/tools/router.tcl CTS_BOUND="$(CTS_BOUND)" CTS_VT=$(CTS_VT)
ROUTE_SETTINGS = POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl

# a do- target runs its steps as goals of one make, which must never run side by side
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	$(FLOW_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)

# repairs may take out a port's buffer where that gains time, unless told to keep them all
KEEP_PORT_BUFFERS ?= 0

# laypnr's tree builder spends skew on timing unless bounded, in ps
CTS_BOUND := -max_skew 30

# threshold flavour of the clock tree's buffers
CTS_VT ?= L

# a DEF beside a stage's database, and the netlist too where EXPORT_NETLIST is given
export_def = EXPORT_ODB=$(FLOW_RESULTS)/$(1).odb EXPORT_DEF=$(FLOW_RESULTS)/$(1).def $(2) \
	$(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) tools/export.tcl > $(FLOW_LOGS)/export_$(1).log 2>&1 \
	|| { tail -20 $(FLOW_LOGS)/export_$(1).log; exit 1; }

# floorplan, from the synthesized netlist and the functional constraints
$(MANIFESTS)/base/floorplan.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_FILES) tools/export.tcl FORCE
	$(call manifest,$(FLOW_SETTINGS))

$(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 2_floorplan.sdc 2_floorplan.def) &: $(MANIFESTS)/base/floorplan.sha256
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call export_def,2_floorplan)

# placement, with the DEF after global placement and the netlist of the placed design
$(MANIFESTS)/base/place.sha256: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_FILES) \
  tools/port_buffers.tcl tools/place_price.tcl tools/export.tcl FORCE
	$(call manifest,$(FLOW_SETTINGS) $(PLACE_SETTINGS))

$(addprefix $(FLOW_RESULTS)/,3_place.odb 3_place.sdc 3_place.def 3_place.v 3_3_place_gp.def) &: \
  $(MANIFESTS)/base/place.sha256
	$(ORFS) do-place
	$(call export_def,3_3_place_gp)
	$(call export_def,3_place,EXPORT_NETLIST=$(FLOW_RESULTS)/3_place.v)

# clock tree
$(MANIFESTS)/base/cts.sha256: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(CTS_FILES) \
  tools/router.tcl tools/export.tcl FORCE
	$(call manifest,$(FLOW_SETTINGS) $(CTS_SETTINGS))

$(addprefix $(FLOW_RESULTS)/,4_cts.odb 4_cts.sdc 4_cts.def) &: $(MANIFESTS)/base/cts.sha256
	$(ORFS) do-cts
	$(call export_def,4_cts)

# global route
$(MANIFESTS)/base/grt.sha256: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(GRT_FILES) tools/export.tcl FORCE
	$(call manifest,$(FLOW_SETTINGS))

$(addprefix $(FLOW_RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_1_grt.def) &: $(MANIFESTS)/base/grt.sha256
	$(ORFS) do-grt
	$(call export_def,5_1_grt)

# detailed route and filler cells
$(MANIFESTS)/base/route.sha256: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ROUTE_FILES) \
  tools/route_repair.tcl tools/export.tcl FORCE
	$(call manifest,$(FLOW_SETTINGS) $(ROUTE_SETTINGS))

$(addprefix $(FLOW_RESULTS)/,5_route.odb 5_route.sdc 5_route.def) &: $(MANIFESTS)/base/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_def,5_route)

# metal fill and the final report with its extraction
final_results = $(addprefix $(1)/,6_final.odb 6_final.def 6_final.v 6_final.spef)

$(MANIFESTS)/base/final.sha256: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FINAL_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS))

$(call final_results,$(FLOW_RESULTS)) $(FLOW_RESULTS)/6_final.sdc &: $(MANIFESTS)/base/final.sha256
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS merge of the final DEF, which the releases take from their ECO variants
$(MANIFESTS)/base/gds.sha256: $(FLOW_RESULTS)/6_final.def $(FLOW_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/6_final.gds: $(MANIFESTS)/base/gds.sha256
	$(ORFS) do-gds

.PHONY: flow-floorplan flow-place flow-cts flow-route flow-final flow-gds
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.def

flow-place: $(FLOW_RESULTS)/3_place.v

flow-cts: $(FLOW_RESULTS)/4_cts.def

flow-route: $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_route.def

flow-final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.sdc

flow-gds: $(FLOW_RESULTS)/6_final.gds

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

# each run of the ECO script names its variant and its input database
eco_run = FLOW_VARIANT=$(1) ECO_INPUT_ODB=$(abspath $(2)) \
	ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(MANIFESTS)/$(ECO_VARIANT)/eco.sha256: $(FLOW_RESULTS)/6_final.odb $(ECO_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) $(call eco_run,$(ECO_VARIANT),$(FLOW_RESULTS)/6_final.odb))

$(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) &: $(MANIFESTS)/$(ECO_VARIANT)/eco.sha256
	$(ORFS) $(call eco_run,$(ECO_VARIANT),$(FLOW_RESULTS)/6_final.odb) run > /dev/null \
	  || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(MANIFESTS)/$(ECO_VARIANT)/final.sha256: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(FINAL_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT))

$(call final_results,$(ECO_RESULTS)) &: $(MANIFESTS)/$(ECO_VARIANT)/final.sha256
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(MANIFESTS)/$(ECO_VARIANT)/gds.sha256: $(ECO_RESULTS)/6_final.def $(FLOW_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT))

$(ECO_RESULTS)/6_final.gds: $(MANIFESTS)/$(ECO_VARIANT)/gds.sha256
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

.PHONY: flow-eco flow-eco-gds
flow-eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc

flow-eco-gds: $(ECO_RESULTS)/6_final.gds

# hand-off views of the level's final layout, each named after the level: release 1.1's
# functional ECO for torun_iq, and the timing ECO stage for any other level.
# VIEWS_INPUT=$(ECO_RESULTS) gives those of release 1.0, and any other finished results
# folder is read as it is. Every view is written again when any input of the views changes.
FINAL_RESULTS = $(if $(filter torun_iq,$(DESIGN)),$(ECO1_RESULTS),$(ECO_RESULTS))
VIEWS_INPUT ?= $(FINAL_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS := 4
VIEWS = $(addprefix $(VIEWS_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN).lef \
	$(DESIGN)_ss.lib $(DESIGN)_tt.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	droop_sensor.lef droop_sensor_ss.lib droop_sensor_tt.lib droop_sensor_ff.lib droop_sensor.sv)

VIEWS_RUN = $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_READ = VIEWS_ODB=$(abspath $(VIEWS_INPUT))/6_final.odb VIEWS_SPEF=$(abspath $(VIEWS_INPUT))/6_final.spef
VIEWS_MANIFEST = $(VIEWS_LOGS)/inputs.sha256

$(VIEWS_MANIFEST): $(addprefix $(VIEWS_INPUT)/6_final.,odb spef gds v) flow/config.mk $(FUNC_SDC) \
  $(dir $(FUNC_SDC))shift.sdc flow/abstract.tcl flow/mode_sdc.tcl flow/timing_model.tcl \
  $(wildcard views/droop_sensor*) rtl/droop_sensor.sv FORCE
	$(call manifest,VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_THREADS=$(VIEWS_THREADS) $(FLOW_SETTINGS))

.PHONY: flow-views
flow-views: $(VIEWS)

# merged GDS, netlist and parasitics as the flow wrote them
$(addprefix $(VIEWS_DIR)/$(DESIGN).,gds v spef): $(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_MANIFEST)
	cp $(VIEWS_INPUT)/6_final.$* $@

$(VIEWS_DIR)/droop_sensor%: $(VIEWS_MANIFEST)
	cp views/droop_sensor$* $@

$(VIEWS_DIR)/droop_sensor.sv: $(VIEWS_MANIFEST)
	cp rtl/droop_sensor.sv $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_MANIFEST)
	VIEWS_ODB=$(abspath $(VIEWS_INPUT))/6_final.odb VIEWS_LEF=$(abspath $@) $(VIEWS_RUN) flow/abstract.tcl \
	  > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }

# cell libraries of each corner as the flow lists them. The flow has no typical list, so the
# kit's is taken with the macros' typical views.
VIEWS_CELLS_ss := SLOW_LIB_FILES
VIEWS_CELLS_tt := TC_NLDM_LIB_FILES
VIEWS_CELLS_ff := FAST_LIB_FILES
VIEWS_MACROS_tt = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(abspath views/droop_sensor_tt.lib)

.PRECIOUS: $(VIEWS_LOGS)/%.libs
$(VIEWS_LOGS)/%.libs: $(VIEWS_MANIFEST)
	$(ORFS) print-$(VIEWS_CELLS_$*) | sed -n 's/^$(VIEWS_CELLS_$*): //p' > $@.new
	test -s $@.new
	$(if $(VIEWS_MACROS_$*),echo $(VIEWS_MACROS_$*) >> $@.new)
	mv $@.new $@

# one SDC for each mode, standing alone, from the constraints beside the level's functional ones
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_MANIFEST) $(VIEWS_LOGS)/ss.libs
	$(VIEWS_READ) VIEWS_LIBS=$(VIEWS_LOGS)/ss.libs VIEWS_MODE=$* VIEWS_CONSTRAINTS=$(abspath $(dir $(FUNC_SDC))$*.sdc) \
	VIEWS_SDC=$(abspath $@) $(VIEWS_RUN) flow/mode_sdc.tcl \
	  > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# a timing model for each corner, in a session of its own. The inputs' driving cell is left
# out, since the model would count its delay into every arc.
$(VIEWS_LOGS)/model.sdc: $(VIEWS_MANIFEST)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@.new
	! grep -q set_driving_cell $@.new
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_MANIFEST) $(VIEWS_LOGS)/model.sdc $(VIEWS_LOGS)/%.libs
	$(VIEWS_READ) VIEWS_LIBS=$(VIEWS_LOGS)/$*.libs VIEWS_CORNER=$* VIEWS_CONSTRAINTS=$(abspath $(VIEWS_LOGS)/model.sdc) \
	VIEWS_LIB=$(abspath $@) $(VIEWS_RUN) flow/timing_model.tcl \
	  > $(VIEWS_LOGS)/model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }

# functional ECO of release 1.1 on the routed database of release 1.0, in a flow variant of its
# own, so that release 1.0 stays as it is. The timing ECO stage then runs on its database. A
# damaged copy of the script runs as a variant of its own (tests/cases/eco1).
ECO1_SCRIPT ?= flow/eco1.tcl
ECO1_RUN = FLOW_VARIANT=$(ECO1_VARIANT) ECO1_INPUT_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) \
	ECO1_POINTS=$(abspath $(ECO1_RESULTS)/eco1_points.tcl) \
	RUN_SCRIPT=$(abspath $(ECO1_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco1

$(MANIFESTS)/$(ECO1_VARIANT)/eco1.sha256: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v \
  scripts/eco1_points.py $(ECO1_SCRIPT) $(FLOW_FILES) $(FUNC_SDC) FORCE
	$(call manifest,$(FLOW_SETTINGS) $(ECO1_RUN))

$(ECO1_RESULTS)/6_0_eco1.odb: $(MANIFESTS)/$(ECO1_VARIANT)/eco1.sha256
	@mkdir -p $(@D)
	python3 scripts/eco1_points.py $(ECO_RESULTS)/6_final.v $(@D)/eco1_points.tcl.new > $(@D)/eco1_points.log 2>&1 \
	  || { cat $(@D)/eco1_points.log; exit 1; }
	cat $(@D)/eco1_points.log
	mv $(@D)/eco1_points.tcl.new $(@D)/eco1_points.tcl
	$(ORFS) $(ECO1_RUN) run > /dev/null || { tail -30 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }

$(MANIFESTS)/$(ECO1_VARIANT)/eco.sha256: $(ECO1_RESULTS)/6_0_eco1.odb $(ECO_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) $(call eco_run,$(ECO1_VARIANT),$(ECO1_RESULTS)/6_0_eco1.odb))

$(addprefix $(ECO1_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) &: $(MANIFESTS)/$(ECO1_VARIANT)/eco.sha256
	$(ORFS) $(call eco_run,$(ECO1_VARIANT),$(ECO1_RESULTS)/6_0_eco1.odb) run > /dev/null \
	  || { tail -30 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(MANIFESTS)/$(ECO1_VARIANT)/final.sha256: $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc \
  $(FINAL_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO1_VARIANT))

$(call final_results,$(ECO1_RESULTS)) &: $(MANIFESTS)/$(ECO1_VARIANT)/final.sha256
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report

$(MANIFESTS)/$(ECO1_VARIANT)/gds.sha256: $(ECO1_RESULTS)/6_final.def $(FLOW_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO1_VARIANT))

$(ECO1_RESULTS)/6_final.gds: $(MANIFESTS)/$(ECO1_VARIANT)/gds.sha256
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds

.PHONY: flow-eco1 flow-eco1-gds
flow-eco1: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.sdc

flow-eco1-gds: $(ECO1_RESULTS)/6_final.gds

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

# release 2.1: spare cells on a copy of the timing ECO stage's final database, in a flow variant
# of its own, so that the release before stays as it is. The stage writes the fill stage of its
# variant, whose final report and GDS merge are the flow's.
SPARE_VARIANT := spare
SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_SCRIPT ?= flow/spares.tcl
SPARE_RUN = FLOW_VARIANT=$(SPARE_VARIANT) SPARE_INPUT_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) \
	$(SPARE_SETTINGS) RUN_SCRIPT=$(abspath $(SPARE_SCRIPT)) RUN_LOG_NAME_STEM=6_0_spares

$(MANIFESTS)/$(SPARE_VARIANT)/spares.sha256: $(ECO_RESULTS)/6_final.odb $(SPARE_SCRIPT) $(SPARE_FILES) \
  $(FLOW_FILES) $(FUNC_SDC) FORCE
	$(call manifest,$(FLOW_SETTINGS) $(SPARE_RUN))

$(addprefix $(SPARE_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) &: $(MANIFESTS)/$(SPARE_VARIANT)/spares.sha256
	$(ORFS) $(SPARE_RUN) run > /dev/null || { tail -30 $(SPARE_LOGS)/6_0_spares.log; exit 1; }
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc

$(MANIFESTS)/$(SPARE_VARIANT)/final.sha256: $(SPARE_RESULTS)/6_1_fill.odb $(SPARE_RESULTS)/6_1_fill.sdc \
  $(FINAL_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(SPARE_VARIANT))

$(call final_results,$(SPARE_RESULTS)) &: $(MANIFESTS)/$(SPARE_VARIANT)/final.sha256
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_report

$(MANIFESTS)/$(SPARE_VARIANT)/gds.sha256: $(SPARE_RESULTS)/6_final.def $(FLOW_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(SPARE_VARIANT))

$(SPARE_RESULTS)/6_final.gds: $(MANIFESTS)/$(SPARE_VARIANT)/gds.sha256
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-gds

.PHONY: flow-spare flow-spare-gds
flow-spare: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.sdc

flow-spare-gds: $(SPARE_RESULTS)/6_final.gds

# release 2.2: THROTTLE_FORCE wired from release 2.1's spares on a copy of its final database, in a
# flow variant of its own, so that release 2.1 stays as it is. The stage writes the fill stage of
# its variant, whose final report and GDS merge are the flow's.
ECO2_VARIANT := eco2
ECO2_RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_SCRIPT ?= flow/eco2.tcl
ECO2_RUN = FLOW_VARIANT=$(ECO2_VARIANT) ECO2_INPUT_ODB=$(abspath $(SPARE_RESULTS)/6_final.odb) \
	RUN_SCRIPT=$(abspath $(ECO2_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco2

$(MANIFESTS)/$(ECO2_VARIANT)/eco2.sha256: $(SPARE_RESULTS)/6_final.odb $(ECO2_SCRIPT) $(FLOW_FILES) $(FUNC_SDC) FORCE
	$(call manifest,$(FLOW_SETTINGS) $(ECO2_RUN))

$(addprefix $(ECO2_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc used_spares.txt) &: \
  $(MANIFESTS)/$(ECO2_VARIANT)/eco2.sha256
	$(ORFS) $(ECO2_RUN) run > /dev/null || { tail -30 $(ECO2_LOGS)/6_0_eco2.log; exit 1; }
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc

$(MANIFESTS)/$(ECO2_VARIANT)/final.sha256: $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc \
  $(FINAL_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO2_VARIANT))

$(call final_results,$(ECO2_RESULTS)) &: $(MANIFESTS)/$(ECO2_VARIANT)/final.sha256
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report

$(MANIFESTS)/$(ECO2_VARIANT)/gds.sha256: $(ECO2_RESULTS)/6_final.def $(FLOW_FILES) FORCE
	$(call manifest,$(FLOW_SETTINGS) FLOW_VARIANT=$(ECO2_VARIANT))

$(ECO2_RESULTS)/6_final.gds: $(MANIFESTS)/$(ECO2_VARIANT)/gds.sha256
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds

.PHONY: flow-eco2 flow-eco2-gds
flow-eco2: $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.sdc

flow-eco2-gds: $(ECO2_RESULTS)/6_final.gds
