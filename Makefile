ENTRIES ?= 48

# the release's level; the derivative's targets below set torun_iq64
DESIGN ?= torun_iq

BUILD := build
FLOW_BUILD := $(BUILD)/flow

RTL_FILES ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
SDC_HELPER_DIR ?= /opt/signoff
SENSOR_LEF ?= views/droop_sensor.lef
SENSOR_LIB ?= views/droop_sensor_ss.lib
SENSOR_FAST_LIB ?= views/droop_sensor_ff.lib

.PHONY: all synth floorplan place cts route final eco gds eco1-gds picture ci-flow equiv clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Every stage depends only on a manifest of its inputs: the settings given to it and the
# sha256 of each file that it reads, the previous stage's database included. The manifest is
# written again only when that content changes, so the stage runs again exactly then, and a
# file that is only touched changes nothing. Manifests are also written under make -n, which
# then lists the stages that would run.
manifest = +@scripts/stage_inputs.sh $@ '$(strip $(1))' $(filter-out FORCE,$^)

# files that each stage of the layout reads besides the previous stage's database. The tools'
# own hooks are listed in tools.mk.
FLOW_FILES = flow/config.mk $(SENSOR_LEF) $(SENSOR_LIB) $(SENSOR_FAST_LIB)
FLOORPLAN_FILES = $(FLOW_FILES) $(FUNC_SDC) flow/check_sdc.tcl flow/floorplan.tcl flow/scan.tcl \
	flow/macros.tcl flow/pdn.tcl flow/pdn_bridge.tcl flow/check_supply.tcl
PLACE_FILES = $(FLOW_FILES) flow/scan.tcl flow/pins.tcl flow/repair_place.tcl flow/report_place.tcl \
	flow/check_supply.tcl
CTS_FILES = $(FLOW_FILES) $(FUNC_SDC) flow/cts.tcl flow/post_cts.tcl flow/summary.tcl
GRT_FILES = $(FLOW_FILES) flow/pre_route.tcl flow/report_route.tcl flow/summary.tcl
ROUTE_FILES = $(FLOW_FILES)
FINAL_FILES = $(FLOW_FILES) flow/final.tcl flow/report_final.tcl flow/summary.tcl
ECO_FILES = $(FLOW_FILES) $(FUNC_SDC) flow/eco.tcl
# spare cells of release 2.1: the cluster's cells, the grid's pitch in um, and how far (x plus
# y, in um) a cluster may stand from its grid point
SPARE_FILES = flow/spare_cluster.tsv
SPARE_SETTINGS = SPARE_CLUSTER=$(CURDIR)/flow/spare_cluster.tsv SPARE_PITCH_X=20 SPARE_PITCH_Y=15 SPARE_SEARCH=8

include tools/tools.mk

# implementation
synth: $(SYNTH_NETLIST)

floorplan: flow-floorplan

place: flow-place

cts: flow-cts

route: flow-route

final: flow-final

eco: flow-eco

gds: flow-eco-gds

# release 1.1: the functional ECO on the database of release 1.0, to GDS
eco1-gds: eco1-synth flow-eco1-gds

PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SENSOR_LEF)

# placement view of the level's final layout: payload groups, sensor and halo, the logic's
# registers by unit, and the pins
PICTURE ?= $(FLOW_BUILD)/$(DESIGN)_layout.png
PICTURE_RESULTS ?= $(FINAL_RESULTS)

picture: $(PICTURE_RESULTS)/6_final.def
	PICTURE_DEF=$(PICTURE_RESULTS)/6_final.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_PNG=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 4 -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
	@echo "$(PICTURE): $$(stat -c %s $(PICTURE)) bytes"

# continuous integration: synthesis through placement with its checks, and a placed DEF
ci-flow: place

equiv: flow-equiv

clean-flow:
	rm -rf $(FLOW_BUILD)

# checks of continuous integration, the project's test command
.PHONY: ci
ci:
	scripts/ci.sh

# netlist simulations: a pattern through every scan chain, and each reset in four states
SIM_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_BUILD := $(BUILD)/scan

# chains are held to the lengths and polarities that the integration notes give for the release
SCAN_RELEASE ?= 1.0
SCAN_WORK ?= $(SCAN_BUILD)/shift
RESET_WORK ?= $(SCAN_BUILD)/reset

.PHONY: scan-shift reset-sim
scan-shift:
	scripts/scan_shift.sh $(SIM_NETLIST) $(SCAN_WORK) $(SCAN_RELEASE)

reset-sim:
	scripts/reset_sim.sh $(SIM_NETLIST) $(RESET_WORK)

# the layout from this checkout to GDS, the whole sign-off run and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# hand-off views from the routed database, and their read-back check
.PHONY: views check-views
views: flow-views

check-views: views
	@mkdir -p $(VIEWS_LOGS)
	DESIGN=$(DESIGN) VIEWS_DIR=$(abspath $(VIEWS_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads 4 -exit -no_init scripts/check_views.tcl > $(VIEWS_LOGS)/check.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^Error' $(VIEWS_LOGS)/check.log; exit $$status

# release 1.1: the RTL, model and bench of release 1.0 with the patches of eco/ applied to a
# copy, and that copy synthesized with the release's script and settings. Files of the copy
# keep their dates unless their content changes.
ECO1_BUILD := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
SOURCE_FILES := $(sort $(shell find rtl tb constraints -type f))

$(ECO1_BUILD)/source.sha256: $(filter rtl/% tb/%,$(SOURCE_FILES)) $(ECO1_PATCHES) FORCE
	$(call manifest)

# the log lists the files that the patches changed
$(ECO1_SOURCE).log: $(ECO1_BUILD)/source.sha256
	rm -rf $(ECO1_BUILD)/source.new $@.new
	mkdir -p $(ECO1_BUILD)/source.new $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_BUILD)/source.new/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_BUILD)/source.new < $$patch >> $@.new \
	    || { cat $@.new; exit 1; }; \
	done
	rsync -rc --delete $(ECO1_BUILD)/source.new/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_BUILD)/source.new
	mv $@.new $@

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SOURCE).log

eco1-synth: eco1-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_BUILD)/synth RTL_FILES="$(ECO1_RTL_FILES)"

# derivative torun_iq64: release 1.1's patched copy with the derivative's own patches of iq64/
# applied after those of eco/, built in its own folder as the level torun_iq64 at 64 entries.
# Its constraints are the release's with its own scan ports.
# Files of the copy keep their dates unless their content changes.
IQ64 := torun_iq64
IQ64_BUILD := $(BUILD)/iq64
IQ64_SOURCE := $(IQ64_BUILD)/source
IQ64_PATCHES := $(sort $(wildcard iq64/*.patch))
IQ64_RTL_FILES := $(addprefix $(IQ64_SOURCE)/,$(patsubst rtl/torun_iq.sv,rtl/$(IQ64).sv,$(RTL_FILES)))
IQ64_MAKE = $(MAKE) --no-print-directory DESIGN=$(IQ64) ENTRIES=64 FLOW_BUILD=$(IQ64_BUILD)/flow \
  RTL_FILES="$(IQ64_RTL_FILES)" FUNC_SDC=$(IQ64_SOURCE)/constraints/func.sdc KEEP_PORT_BUFFERS=1 \
  CTS_VT=SL

$(IQ64_BUILD)/source.sha256: $(SOURCE_FILES) $(ECO1_PATCHES) $(IQ64_PATCHES) FORCE
	$(call manifest)

$(IQ64_SOURCE).log: $(IQ64_BUILD)/source.sha256
	rm -rf $(IQ64_BUILD)/source.new $@.new
	mkdir -p $(IQ64_BUILD)/source.new $(IQ64_SOURCE)
	cp -r rtl tb constraints $(IQ64_BUILD)/source.new/
	for patch in $(ECO1_PATCHES) $(IQ64_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(IQ64_BUILD)/source.new < $$patch >> $@.new \
	    || { cat $@.new; exit 1; }; \
	done
	rsync -rc --delete $(IQ64_BUILD)/source.new/ $(IQ64_SOURCE)/
	rm -rf $(IQ64_BUILD)/source.new
	mv $@.new $@

.PHONY: iq64-source iq64-synth iq64-place iq64-ir-place iq64-equiv iq64-gds iq64-picture \
  iq64-views iq64-check-views
iq64-source: $(IQ64_SOURCE).log

iq64-synth: iq64-source
	$(IQ64_MAKE) synth

iq64-place: iq64-source
	$(IQ64_MAKE) place

# static drop at the first placement, from the flow's own power-grid analysis
iq64-ir-place: iq64-place
	$(IQ64_MAKE) flow-ir-place

iq64-equiv: iq64-source
	$(IQ64_MAKE) equiv

iq64-gds: iq64-source
	$(IQ64_MAKE) gds

# the derivative's placement view in build/iq64/flow, and its hand-off views in build/iq64/views
IQ64_VIEWS := $(IQ64_BUILD)/views

iq64-picture: iq64-source
	$(IQ64_MAKE) picture

# release 2.1: release 2.0's layout with spare cells, to GDS, and its views in build/iq64/views_spare
IQ64_SPARE_RESULTS := $(IQ64_BUILD)/flow/results/asap7/$(IQ64)/spare
IQ64_SPARE_VIEWS := $(IQ64_BUILD)/views_spare

.PHONY: iq64-spare-gds iq64-spare-views iq64-spare-check-views iq64-spare-picture
iq64-spare-gds: iq64-source
	$(IQ64_MAKE) flow-spare-gds

iq64-spare-picture: iq64-source
	$(IQ64_MAKE) PICTURE_RESULTS=$(IQ64_SPARE_RESULTS) PICTURE=$(IQ64_BUILD)/flow/torun_iq64_spare_layout.png picture

iq64-spare-views: iq64-source
	$(IQ64_MAKE) VIEWS_INPUT=$(IQ64_SPARE_RESULTS) VIEWS_DIR=$(IQ64_SPARE_VIEWS) views

iq64-spare-check-views: iq64-source
	$(IQ64_MAKE) VIEWS_INPUT=$(IQ64_SPARE_RESULTS) VIEWS_DIR=$(IQ64_SPARE_VIEWS) check-views

iq64-views: iq64-source
	$(IQ64_MAKE) VIEWS_DIR=$(IQ64_VIEWS) views

iq64-check-views: iq64-source
	$(IQ64_MAKE) VIEWS_DIR=$(IQ64_VIEWS) check-views

# proofs that the derivative's surviving mutants change no output, and the cases that must fail
.PHONY: iq64-mutants
iq64-mutants: iq64-source
	tests/mutants/run.sh $(IQ64_BUILD)/mutants

# the derivative from this checkout to GDS, the whole sign-off run and the project's own checks
.PHONY: iq64-signoff
iq64-signoff:
	scripts/signoff_iq64.sh

# release 2.2: the derivative's source with the patches of eco/torun_iq64_eco2/ applied to a copy,
# and that copy synthesized with the derivative's script and settings as the reference netlist of
# the metal-only change. No layout is built from it. Files of the copy keep their dates unless
# their content changes.
ECO2_BUILD := $(BUILD)/iq64_eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := $(sort $(wildcard eco/torun_iq64_eco2/*.patch))
ECO2_RTL_FILES := $(subst $(IQ64_SOURCE)/,$(ECO2_SOURCE)/,$(IQ64_RTL_FILES))

$(ECO2_BUILD)/source.sha256: $(IQ64_SOURCE).log $(ECO2_PATCHES) FORCE
	$(call manifest)

$(ECO2_SOURCE).log: $(ECO2_BUILD)/source.sha256
	rm -rf $(ECO2_BUILD)/source.new $@.new
	mkdir -p $(ECO2_BUILD)/source.new $(ECO2_SOURCE)
	touch $@.new
	cp -r $(IQ64_SOURCE)/rtl $(IQ64_SOURCE)/tb $(IQ64_SOURCE)/constraints $(ECO2_BUILD)/source.new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_BUILD)/source.new < $$patch >> $@.new \
	    || { cat $@.new; exit 1; }; \
	done
	rsync -rc --delete $(ECO2_BUILD)/source.new/ $(ECO2_SOURCE)/
	rm -rf $(ECO2_BUILD)/source.new
	mv $@.new $@

.PHONY: iq64-eco2-source iq64-eco2-synth
iq64-eco2-source: iq64-source
	$(MAKE) --no-print-directory $(ECO2_SOURCE).log

iq64-eco2-synth: iq64-eco2-source
	$(IQ64_MAKE) synth SYNTH_DIR=$(ECO2_BUILD)/synth RTL_FILES="$(ECO2_RTL_FILES)"

# release 2.2 to GDS, with its reference netlist, and its views in build/iq64/views_eco2
IQ64_ECO2_RESULTS := $(IQ64_BUILD)/flow/results/asap7/$(IQ64)/eco2
IQ64_ECO2_VIEWS := $(IQ64_BUILD)/views_eco2

.PHONY: iq64-eco2-gds iq64-eco2-layout iq64-eco2-views iq64-eco2-check-views iq64-eco2-picture
iq64-eco2-gds: iq64-eco2-synth iq64-eco2-layout

iq64-eco2-layout: iq64-source
	$(IQ64_MAKE) flow-eco2-gds

iq64-eco2-picture: iq64-source
	$(IQ64_MAKE) PICTURE_RESULTS=$(IQ64_ECO2_RESULTS) PICTURE=$(IQ64_BUILD)/flow/torun_iq64_eco2_layout.png picture

iq64-eco2-views: iq64-source
	$(IQ64_MAKE) VIEWS_INPUT=$(IQ64_ECO2_RESULTS) VIEWS_DIR=$(IQ64_ECO2_VIEWS) views

iq64-eco2-check-views: iq64-source
	$(IQ64_MAKE) VIEWS_INPUT=$(IQ64_ECO2_RESULTS) VIEWS_DIR=$(IQ64_ECO2_VIEWS) check-views

# the proofs of the derivative's surviving mutants and their failing cases on release 2.2's patched copy
.PHONY: iq64-eco2-mutants
iq64-eco2-mutants: iq64-eco2-source
	REGS_ENGINE="scorr; pdr" tests/mutants/run.sh $(ECO2_BUILD)/mutants $(ECO2_SOURCE)
