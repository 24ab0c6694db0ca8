# Petrel-CPG

# Build: empty for the 150 MHz grade, g175 for the 175 MHz grade and p3 for
# the twelve-pair derivative at 150 MHz. A build has its own constraints,
# settings, build folder and sign-off names (LEVEL_GRADE), from the same RTL.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/$(GRADE))
export FLOW_GRADE := $(GRADE)
export FLOW_BUILD := $(BUILD)

# Sizing: the twelve-pair derivative (p3) sets the pair count of its build
# by define, for synthesis, the equivalence reference, the simulations and
# the model alike. Every other build takes the header's default of 2.
RTL_DEFINES := $(if $(filter p3,$(GRADE)),PAIRS_PER_TILE=3)
export FLOW_DEFINES := $(RTL_DEFINES)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

OPENROAD ?= openroad -exit -no_init -no_splash
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEWS := $(BUILD)/cpg_tile/views
CORNERS := slow typ fast
SPEF_CORNERS := slow typ fast

# A step is redone only when the content of its inputs changes. Their hashes
# go into a stamp file, which is rewritten only when they differ from the last.
#
# $(call stamp,STAMP,INPUTS)
define stamp
$1: $2 FORCE
	@mkdir -p $$(@D)
	@sha256sum $2 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each stage reads the database of the one before and writes its own under
# build/LEVEL/STAGE/.
#
# $(call stage,LEVEL,PREFIX,STAGE,OUTPUT,INPUT,SCRIPTS)
define stage
$(call stamp,$(BUILD)/$1/$3/inputs.sha256,$5 $6 $(call level_inputs,$1))

$(BUILD)/$1/$3/$4: $(BUILD)/$1/$3/inputs.sha256
	@echo "$1: $3, log in $$(@D)/$3.log"
	FLOW_LEVEL=$1 FLOW_IN=$5 FLOW_OUT=$$@ FLOW_SDC=constraints/$1$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(VIEWS) \
	  $(PNR_RUN) $(firstword $6) 2>&1 | tee $$(@D)/$3.log

.PHONY: $2-$3
$2-$3: $(BUILD)/$1/$3/$4
endef

level_inputs = flow/setup.tcl flow/$1/settings.tcl $(if $(GRADE),flow/$1/settings_$(GRADE).tcl) \
  $(sort $(wildcard constraints/$1_*.tcl constraints/$1$(GRADE_SUFFIX)_func.sdc constraints/$1$(GRADE_SUFFIX)_shift.sdc)) \
  $(if $(GRADE),constraints/$1_shift.sdc) \
  $(if $(filter cpg_top,$1),$(VIEWS)/cpg_tile.lef $(foreach corner,$(CORNERS),$(VIEWS)/cpg_tile_$(corner).lib))

# Tile stages
tile := $(BUILD)/cpg_tile
$(eval $(call stage,cpg_tile,tile,floorplan,floorplan.odb,$(tile)/synth/synth.v,flow/cpg_tile/floorplan.tcl flow/scan.tcl flow/spare_plan.tcl))
$(eval $(call stage,cpg_tile,tile,pins,pins.odb,$(tile)/floorplan/floorplan.odb,flow/cpg_tile/pins.tcl))
$(eval $(call stage,cpg_tile,tile,scan,scan.odb,$(tile)/pins/pins.odb,flow/scan_swap.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,grid,grid.odb,$(tile)/scan/scan.odb,flow/cpg_tile/grid.tcl))
$(eval $(call stage,cpg_tile,tile,registers,registers.odb,$(tile)/grid/grid.odb,flow/cpg_tile/registers.tcl flow/cpg_tile/register_plan.tcl))
$(eval $(call stage,cpg_tile,tile,global,global.odb,$(tile)/registers/registers.odb,flow/global_place.tcl))
$(eval $(call stage,cpg_tile,tile,spares,spares.odb,$(tile)/global/global.odb,flow/spares.tcl flow/spare_plan.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,stitch,stitch.odb,$(tile)/spares/spares.odb,flow/scan_stitch.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,repair,repair.odb,$(tile)/stitch/stitch.odb,flow/repair.tcl))
$(eval $(call stage,cpg_tile,tile,place,placed.odb,$(tile)/repair/repair.odb,flow/detail_place.tcl))
$(eval $(call stage,cpg_tile,tile,report,summary.txt,$(tile)/place/placed.odb,flow/report.tcl))
$(eval $(call stage,cpg_tile,tile,cts,cts.odb,$(tile)/place/placed.odb,flow/cts.tcl flow/check_trees.tcl))
$(eval $(call stage,cpg_tile,tile,groute,groute.odb,$(tile)/cts/cts.odb,flow/global_route.tcl))
$(eval $(call stage,cpg_tile,tile,route,route.odb,$(tile)/groute/groute.odb,flow/detail_route.tcl))
$(eval $(call stage,cpg_tile,tile,eco,eco.odb,$(tile)/route/route.odb,flow/eco.tcl flow/extract.tcl))
$(eval $(call stage,cpg_tile,tile,final,final.odb,$(tile)/eco/eco.odb,flow/final.tcl flow/extract.tcl))

# Size of the build: the synthesized tile, the bench's own sizing from the
# build's file list and the model agree with the build's defines, or the
# tile's floorplan does not start
BENCH_LIST := tb/cpg_top$(if $(RTL_DEFINES),$(GRADE_SUFFIX))_tb.f
SIZE_NETLIST ?= $(tile)/synth/synth.v
SIZE_OUT ?= $(BUILD)/size

.PHONY: size-check size-check-fails
size-check: $(BUILD)/size/size_check.log

$(BUILD)/size/size_check.log: $(tile)/synth/synth.v $(BENCH_LIST) tb/cpg_top_tb.f tests/bench/bench_size.sv \
  tests/size/check_size.sh rtl/cpg_config.vh model/cpg_model.py
	@mkdir -p $(@D)
	SIMULATOR="$(SIM_LIST_RUN)" bash tests/size/check_size.sh "$(RTL_DEFINES)" $< $(BENCH_LIST) $(@D) > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(tile)/floorplan/floorplan.odb: | $(BUILD)/size/size_check.log

# The derivative's expectations on the eight-pair tile, which must fail on
# the tile's pair count
size-check-fails: $(tile)/synth/synth.v
	@mkdir -p $(SIZE_OUT)
	@if SIMULATOR="$(SIM_LIST_RUN)" bash tests/size/check_size.sh "PAIRS_PER_TILE=3" $< tb/cpg_top_p3_tb.f $(SIZE_OUT)/fails \
	  > $(SIZE_OUT)/fails.log 2>&1; then \
	  cat $(SIZE_OUT)/fails.log; echo "size check: passed the twelve-pair expectations on $<"; exit 1; \
	fi
	@grep '^size: FAIL: the synthesized tile holds' $(SIZE_OUT)/fails.log
	@echo "size check: fails on $< with the twelve-pair expectations, as it must"

# Top stages
top := $(BUILD)/cpg_top
$(eval $(call stage,cpg_top,top,floorplan,floorplan.odb,$(top)/synth/synth.v,flow/cpg_top/floorplan.tcl flow/scan.tcl flow/spare_plan.tcl))
$(eval $(call stage,cpg_top,top,macros,macros.odb,$(top)/floorplan/floorplan.odb,flow/cpg_top/macros.tcl))
$(eval $(call stage,cpg_top,top,pins,pins.odb,$(top)/macros/macros.odb,flow/cpg_top/pins.tcl))
$(eval $(call stage,cpg_top,top,scan,scan.odb,$(top)/pins/pins.odb,flow/scan_swap.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,grid,grid.odb,$(top)/scan/scan.odb,flow/cpg_top/grid.tcl))
$(eval $(call stage,cpg_top,top,registers,registers.odb,$(top)/grid/grid.odb,flow/cpg_top/registers.tcl))
$(eval $(call stage,cpg_top,top,global,global.odb,$(top)/registers/registers.odb,flow/global_place.tcl))
$(eval $(call stage,cpg_top,top,spares,spares.odb,$(top)/global/global.odb,flow/spares.tcl flow/spare_plan.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,stitch,stitch.odb,$(top)/spares/spares.odb,flow/scan_stitch.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,repair,repair.odb,$(top)/stitch/stitch.odb,flow/repair.tcl))
$(eval $(call stage,cpg_top,top,place,placed.odb,$(top)/repair/repair.odb,flow/detail_place.tcl))
$(eval $(call stage,cpg_top,top,report,summary.txt,$(top)/place/placed.odb,flow/report.tcl))
$(eval $(call stage,cpg_top,top,cts,cts.odb,$(top)/place/placed.odb,flow/cts.tcl flow/check_trees.tcl))
$(eval $(call stage,cpg_top,top,groute,groute.odb,$(top)/cts/cts.odb,flow/global_route.tcl))
$(eval $(call stage,cpg_top,top,route,route.odb,$(top)/groute/groute.odb,flow/detail_route.tcl))
$(eval $(call stage,cpg_top,top,eco,eco.odb,$(top)/route/route.odb,flow/eco.tcl flow/extract.tcl))
$(eval $(call stage,cpg_top,top,final,final.odb,$(top)/eco/eco.odb,flow/final.tcl flow/extract.tcl))

# GDS, merged from the DEF and the layouts of the cells, SRAMs and tiles
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
sram_lef = $(firstword $(wildcard $(PLATFORM)/lef/$1.lef) $(KIT)/sg13g2_sram/lef/$1.lef)
gds_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(if $(filter cpg_top,$1),$(foreach sram,$(SRAMS),$(call sram_lef,$(sram))) $(VIEWS)/cpg_tile.lef)
gds_cells = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(if $(filter cpg_top,$1),$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) $(VIEWS)/cpg_tile.gds)

define gds
$(BUILD)/$1/final/final.def $(BUILD)/$1/final/final.v: $(BUILD)/$1/final/final.odb ;

$(call stamp,$(BUILD)/$1/final/gds.sha256,$(BUILD)/$1/final/final.def flow/gds.py $(call gds_lefs,$1) $(call gds_cells,$1))

$(BUILD)/$1/final/final.gds: $(BUILD)/$1/final/gds.sha256
	@echo "$1: GDS, log in $$(@D)/gds.log"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$1/final/final.def --top $1 \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(call gds_lefs,$1) --gds $(call gds_cells,$1) --out $$@ 2>&1 | tee $$(@D)/gds.log
endef
$(eval $(call gds,cpg_tile))
$(eval $(call gds,cpg_top))

# Timing, abstract and parasitic views of each level, one session a corner
# The tile's views stand in for it at the top, beside its GDS and netlist.
level_views = $(BUILD)/$1/views/$1.lef $(foreach corner,$(CORNERS),$(BUILD)/$1/views/$1_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$1/views/$1_$(corner).spef) \
  $(BUILD)/$1/views/$1.gds $(BUILD)/$1/views/$1.v

define views
$(call stamp,$(BUILD)/$1/views/inputs.sha256,$(BUILD)/$1/final/final.odb $(BUILD)/$1/final/final.gds \
  flow/views.tcl $(call level_inputs,$1))

$(call level_views,$1) &: $(BUILD)/$1/views/inputs.sha256
	for corner in $(CORNERS); do \
	  echo "$1: $$$$corner views, log in $$(@D)/views_$$$$corner.log"; \
	  FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/final/final.odb FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner \
	    FLOW_SDC=constraints/$1$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/views.tcl 2>&1 \
	    | tee $$(@D)/views_$$$$corner.log || exit 1; \
	done
	cp $(BUILD)/$1/final/final.gds $$(@D)/$1.gds
	cp $(BUILD)/$1/final/final.v $$(@D)/$1.v

.PHONY: $2-views
$2-views: $(call level_views,$1)
endef
$(eval $(call views,cpg_tile,tile))
$(eval $(call views,cpg_top,top))

# Hand-off constraints of each level, mode and corner, with the budgets
# resolved on the routed level and the level's own slack beside them, one
# session a corner. SDC_OUT chooses the folder that holds LEVEL/sdc/.
SDC_OUT ?= $(BUILD)
SDC_MODES ?= func shift
SDC_CORNERS := slow typ fast
sdc_files = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(SDC_OUT)/$1/sdc/$1_$(mode)_$(corner).sdc))

define sdc
$(call stamp,$(SDC_OUT)/$1/sdc/inputs.sha256,$(BUILD)/$1/final/final.odb flow/write_sdc.tcl \
  /opt/signoff/sdc.tcl $(call level_inputs,$1))

$(call sdc_files,$1) &: $(SDC_OUT)/$1/sdc/inputs.sha256
	for mode in $(SDC_MODES); do \
	  rm -f $$(@D)/$1_$$$${mode}_slack.txt $$(@D)/$1_$$$${mode}.sdc; \
	  for corner in $(SDC_CORNERS); do \
	    echo "$1: $$$$mode constraints at the $$$$corner corner, log in $$(@D)/sdc_$$$${mode}_$$$$corner.log"; \
	    FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/final/final.odb FLOW_MODE=$$$$mode FLOW_CORNER=$$$$corner \
	      FLOW_OUT=$$(@D) FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/write_sdc.tcl 2>&1 \
	      | tee $$(@D)/sdc_$$$${mode}_$$$$corner.log || exit 1; \
	  done; \
	done

.PHONY: $2-sdc
$2-sdc: $(call sdc_files,$1)
endef
$(eval $(call sdc,cpg_tile,tile))
$(eval $(call sdc,cpg_top,top))

# Check of the written constraints in a clean session on each level's netlist,
# Liberty and parasitics, against the level's own slack. SDC_CHECK_SDC,
# SDC_CHECK_SLACK, SDC_CHECK_VIEWS and SDC_CHECK_LOGS name the folders, with %
# for the level, so that a hand-off folder can be checked too.
SDC_LEVELS ?= $(LEVELS)
SDC_CHECK_SDC ?= $(SDC_OUT)/%/sdc
SDC_CHECK_SLACK ?= $(SDC_OUT)/%/sdc
SDC_CHECK_VIEWS ?= $(BUILD)/%/views
SDC_CHECK_LOGS ?= $(SDC_OUT)/%/sdc
sdc_check_run = CHECK_LEVEL=$1 CHECK_MODE=$2 CHECK_CORNER=$3 CHECK_SDC=$(subst %,$1,$(SDC_CHECK_SDC)) \
  CHECK_SLACK=$(subst %,$1,$(SDC_CHECK_SLACK)) CHECK_VIEWS=$(subst %,$1,$(SDC_CHECK_VIEWS)) \
  CHECK_TILE=$(subst %,cpg_tile,$(SDC_CHECK_VIEWS)) $(PNR_RUN) tests/handoff/check_sdc.tcl

.PHONY: sdc sdc-check
sdc: tile-sdc top-sdc

sdc-check:
	@status=0; \
	$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS), \
	  log=$(subst %,$(level),$(SDC_CHECK_LOGS))/check_$(mode)_$(corner).log; \
	  mkdir -p $$(dirname $$log); \
	  $(call sdc_check_run,$(level),$(mode),$(corner)) > $$log 2>&1 || status=1; \
	  grep -e '^sdc check: .*: pass$$' -e '^sdc check: .*: FAIL$$' $$log \
	    || { echo "sdc check: $(level) $(mode) $(corner): no verdict in $$log: FAIL"; status=1; };))) \
	exit $$status

# Layout pictures, drawn from the placed DEF
define picture
$(call stamp,$(BUILD)/$1/report/picture.sha256,$(BUILD)/$1/place/placed.odb flow/picture.tcl flow/$1/settings.tcl \
  $(if $(filter cpg_top,$1),$(VIEWS)/cpg_tile.lef))

$(BUILD)/$1/report/layout.png: $(BUILD)/$1/report/picture.sha256
	@echo "$1: layout picture"
	FLOW_LEVEL=$1 FLOW_DEF=$(BUILD)/$1/place/placed.def FLOW_VIEWS=$(VIEWS) FLOW_OUT=$$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $$(@D)/picture.log
endef
$(eval $(call picture,cpg_tile))
$(eval $(call picture,cpg_top))

# Pictures of the final routed layouts, for the documents
define final_picture
$(call stamp,$(BUILD)/$1/final/picture.sha256,$(BUILD)/$1/final/final.def flow/picture.tcl flow/$1/settings.tcl \
  $(if $(filter cpg_top,$1),$(VIEWS)/cpg_tile.lef))

$(BUILD)/$1/final/layout.png: $(BUILD)/$1/final/picture.sha256
	@echo "$1: final layout picture"
	FLOW_LEVEL=$1 FLOW_DEF=$(BUILD)/$1/final/final.def FLOW_VIEWS=$(VIEWS) FLOW_OUT=$$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $$(@D)/picture.log
endef
$(eval $(call final_picture,cpg_tile))
$(eval $(call final_picture,cpg_top))

# Floorplan, scan and register checks of the placed design
check_run = FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/place/placed.odb FLOW_VIEWS=$(VIEWS) $(PNR_RUN) $2

.PHONY: tile-check top-check tile-check-registers
tile-check: $(tile)/place/placed.odb tile-check-registers
	$(call check_run,cpg_tile,flow/check_floorplan.tcl)

tile-check-registers: $(tile)/place/placed.odb
	$(call check_run,cpg_tile,flow/cpg_tile/check_registers.tcl)

top-check: $(top)/place/placed.odb
	$(call check_run,cpg_top,flow/check_floorplan.tcl)

# The floorplan check on a copy of the placed tile with one spare cluster
# removed, which must fail on exactly that cluster
SPARE_CHECK_CLUSTER ?= spare_1_1
.PHONY: spare-check-fails
spare-check-fails: $(tile)/place/placed.odb
	@mkdir -p $(tile)/spare_check
	FLOW_LEVEL=cpg_tile FLOW_IN=$< FLOW_OUT=$(tile)/spare_check/dropped.odb CHECK_CLUSTER=$(SPARE_CHECK_CLUSTER) \
	  FLOW_VIEWS=$(VIEWS) $(PNR_RUN) tests/spares/drop_cluster.tcl > $(tile)/spare_check/drop.log 2>&1 \
	  || { tail -n 20 $(tile)/spare_check/drop.log; exit 1; }
	@if FLOW_LEVEL=cpg_tile FLOW_IN=$(tile)/spare_check/dropped.odb FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/check_floorplan.tcl \
	  > $(tile)/spare_check/check.log 2>&1; then \
	  echo "spare check: passed with $(SPARE_CHECK_CLUSTER) removed, log in $(tile)/spare_check/check.log"; exit 1; \
	fi
	@grep '^FAIL: .* whole spare clusters of .*$(SPARE_CHECK_CLUSTER)' $(tile)/spare_check/check.log
	@echo "spare check: fails with $(SPARE_CHECK_CLUSTER) removed, as it must"

# Clock, scan enable and reset trees of the routed design
.PHONY: check-trees tile-check-trees top-check-trees
tile-check-trees: $(tile)/final/final.odb
	FLOW_LEVEL=cpg_tile FLOW_IN=$< FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/check_trees.tcl

top-check-trees: $(top)/final/final.odb
	FLOW_LEVEL=cpg_top FLOW_IN=$< FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/check_trees.tcl

check-trees: tile-check-trees top-check-trees

# Clock-gate enables of each level, before the tree with the branch margin
# and behind it with propagated clocks
gate_check_run = GATE_CLOCKS=$3 FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/$2 FLOW_SDC=constraints/$1$(GRADE_SUFFIX)_func.sdc \
  FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/check_gates.tcl

.PHONY: gate-check gate-check-fails
gate-check: $(tile)/place/placed.odb $(tile)/cts/cts.odb $(top)/place/placed.odb $(top)/cts/cts.odb
	@status=0; \
	$(foreach level,cpg_tile cpg_top, \
	  $(call gate_check_run,$(level),place/placed.odb,ideal) | grep -e '^gates: ' -e '^FAIL' || status=1; \
	  $(call gate_check_run,$(level),cts/cts.odb,propagated) | grep -e '^gates: ' -e '^FAIL' || status=1;) \
	exit $$status

# The same check with a margin that no enable meets, which it must fail
gate-check-fails: $(tile)/place/placed.odb
	@if GATE_MARGIN=10.0 $(call gate_check_run,cpg_tile,place/placed.odb,ideal) > $(tile)/gate_check_fails.log 2>&1; then \
	  echo "gate check: passed with a 10 ns margin, log in $(tile)/gate_check_fails.log"; exit 1; \
	fi
	@grep '^gates: .* timed' $(tile)/gate_check_fails.log
	@echo "gate check: fails with a 10 ns margin, as it must"

# Register columns of the final tile, after the clock tree, routing and ECO
.PHONY: tile-check-registers-final
tile-check-registers-final: $(tile)/final/final.odb
	FLOW_LEVEL=cpg_tile FLOW_IN=$< FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/cpg_tile/check_registers.tcl

# Register check on copies of a database with a register moved, two bits
# swapped and a bit renamed, each of which it must fail, and one unchanged
REGISTER_TEST_DB ?= $(tile)/final/final.odb
REGISTER_TEST_OUT ?= $(tile)/register_test

.PHONY: register-check-test
register-check-test: $(REGISTER_TEST_DB)
	@mkdir -p $(REGISTER_TEST_OUT)
	@echo "register check test: cases from $<, logs in $(REGISTER_TEST_OUT)"
	FLOW_LEVEL=cpg_tile FLOW_IN=$< FLOW_OUT=$(REGISTER_TEST_OUT) FLOW_VIEWS=$(VIEWS) $(PNR_RUN) \
	  tests/registers/make_cases.tcl > $(REGISTER_TEST_OUT)/cases.log 2>&1 || { tail -n 20 $(REGISTER_TEST_OUT)/cases.log; exit 1; }
	@grep '^register cases: ' $(REGISTER_TEST_OUT)/cases.log
	PNR_RUN="$(PNR_RUN)" FLOW_VIEWS=$(VIEWS) bash tests/registers/register_check_test.sh $(REGISTER_TEST_OUT)

# Register placement kit of the tile for the hand-off
# The flow's own scripts, which find their setup and plan beside them, and a
# setup that reads the database or DEF named by FLOW_IN.
REGISTER_KIT = $(HANDOFF)/cpg_tile/registers
.PHONY: register-kit
register-kit:
	@mkdir -p $(REGISTER_KIT)
	cp flow/cpg_tile/settings.tcl flow/cpg_tile/register_plan.tcl $(REGISTER_KIT)/
	cp flow/cpg_tile/register_kit_setup.tcl $(REGISTER_KIT)/setup.tcl
	sed -e 's|^source flow/setup.tcl$$|source [file join [file dirname [info script]] setup.tcl]|' \
	  -e 's|^source flow/cpg_tile/register_plan.tcl$$|source [file join [file dirname [info script]] register_plan.tcl]|' \
	  flow/cpg_tile/registers.tcl > $(REGISTER_KIT)/place_registers.tcl
	sed -e 's|^source flow/setup.tcl$$|source [file join [file dirname [info script]] setup.tcl]|' \
	  -e 's|^source flow/cpg_tile/register_plan.tcl$$|source [file join [file dirname [info script]] register_plan.tcl]|' \
	  flow/cpg_tile/check_registers.tcl > $(REGISTER_KIT)/check_registers.tcl
	@if grep -l '^source flow/' $(REGISTER_KIT)/*.tcl; then \
	  echo "register kit: a script still sources the flow" >&2; exit 1; \
	fi
	@echo "register kit: $(REGISTER_KIT)"

# Levels and the whole flow
.PHONY: place report check route gds views tile-gds top-gds FORCE
tile-report: $(tile)/report/layout.png
top-report: $(top)/report/layout.png
tile-gds: $(tile)/final/final.gds
top-gds: $(top)/final/final.gds
place: tile-place top-place
report: tile-report top-report
check: tile-check top-check
route: tile-final top-final
gds: tile-gds top-gds
views: tile-views top-views
FORCE:

# Sign-off of each level, the tile first, whose run the top's reads
# SIGNOFF_FLAGS passes more options to the command, such as --record.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds views
	@status=0; \
	echo "strict antenna checks of both levels' GDS in the background, logs in $(tile)/antennas.log and $(top)/antennas.log"; \
	{ $(MAKE) --no-print-directory tile-antennas > $(tile)/antennas.log 2>&1; tile_status=$$?; \
	  $(MAKE) --no-print-directory top-antennas > $(top)/antennas.log 2>&1 && exit $$tile_status; } & antennas=$$!; \
	eco=; \
	if [ "$(GRADE)" = p3 ]; then \
	  mkdir -p $(BUILD)/eco; \
	  echo "metal-only ECO rehearsal, its sign-off, flat timing and strict antenna checks in the background, log in $(BUILD)/eco/signoff.log"; \
	  { $(MAKE) --no-print-directory eco-gds && { \
	    { $(MAKE) --no-print-directory tile-antennas ANTENNA_GDS=$(BUILD)/eco/cpg_tile/eco.gds ANTENNA_OUT=$(BUILD)/eco/cpg_tile/antennas \
	      && $(MAKE) --no-print-directory top-antennas ANTENNA_GDS=$(BUILD)/eco/cpg_top/eco.gds ANTENNA_OUT=$(BUILD)/eco/cpg_top/antennas; \
	    } & eco_antennas=$$!; \
	    $(MAKE) --no-print-directory eco-signoff eco-flat-timing; eco_status=$$?; \
	    wait $$eco_antennas && exit $$eco_status; }; \
	  } > $(BUILD)/eco/signoff.log 2>&1 & eco=$$!; \
	fi; \
	for level in $(LEVELS); do \
	  echo "sign-off of $${level}$(GRADE_SUFFIX), report in build/signoff/$${level}$(GRADE_SUFFIX)/report.json"; \
	  signoff run signoff/$${level}$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for target in reset-x reset-first-transfer scan-check utilization flat-timing tile-check-registers check check-trees \
	  gate-check tile-check-registers-final equiv-final sdc sdc-check; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	python3 tests/check_route.py || status=1; \
	wait $$antennas || status=1; \
	tail -n 20 $(tile)/antennas.log $(top)/antennas.log; \
	if [ -n "$$eco" ]; then \
	  wait $$eco || { echo "metal-only ECO rehearsal: FAIL, read $(BUILD)/eco/signoff.log"; status=1; }; \
	  grep -h -e '^SIGNOFF' -e 'antenna' -e 'FAIL' $(BUILD)/eco/signoff.log | tail -n 20; \
	fi; \
	exit $$status

# Hand-off views of each level
# Each level's folder is cleared and filled from its views and its
# stand-alone constraints. The manifest gives every file's hash, the commit
# and the sign-off run, which SIGNOFF_RUN can name (R5, for example).
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_check
SIGNOFF_RUN ?=
handoff_views = $(BUILD)/$$level/views/$$level.gds $(BUILD)/$$level/views/$$level.lef \
  $(BUILD)/$$level/views/$$level.v $(foreach corner,$(CORNERS),$(BUILD)/$$level/views/$${level}_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$$level/views/$${level}_$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,$(SDC_CORNERS),$(SDC_OUT)/$$level/sdc/$${level}_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-check
handoff: views sdc
	@for level in $(LEVELS); do \
	  echo "handoff: clearing $(HANDOFF)/$$level"; \
	  rm -rf $(HANDOFF)/$$level; \
	  mkdir -p $(HANDOFF)/$$level; \
	done
	@echo "handoff: register kit into $(HANDOFF)/cpg_tile/registers"
	$(MAKE) --no-print-directory register-kit HANDOFF=$(HANDOFF)
	@for level in $(LEVELS); do \
	  echo "handoff: $$level views and constraints into $(HANDOFF)/$$level"; \
	  cp $(handoff_views) $(HANDOFF)/$$level/ || exit 1; \
	done
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --signoff build/signoff --suffix "$(GRADE_SUFFIX)" \
	  --run "$(SIGNOFF_RUN)" $(LEVELS)

# Each level's hand-off views loaded together, one session a mode and corner
handoff-check:
	HANDOFF_DIR=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_TOOL="$(PNR_RUN)" \
	  $(PNR_RUN) tests/handoff/check_views.tcl

# Checks that CI runs
.PHONY: test
test:
	bash tests/run_checks.sh

# Sine table of the RTL against a fresh one from the reference model.
# SINE_TABLE_FILE names the file to compare, SINE_TABLE_OUT the folder of the fresh one.
SINE_TABLE_FILE ?= rtl/cpg_sine_table.v
SINE_TABLE_OUT ?= $(BUILD)/sine_table

.PHONY: sine-table-check
sine-table-check:
	@mkdir -p $(SINE_TABLE_OUT)
	python3 model/sine_table.py > $(SINE_TABLE_OUT)/cpg_sine_table.v
	@if diff -u $(SINE_TABLE_FILE) $(SINE_TABLE_OUT)/cpg_sine_table.v; then \
	  echo "sine table: $(SINE_TABLE_FILE) matches the reference model"; \
	else \
	  echo "sine table: $(SINE_TABLE_FILE) differs from the reference model, regenerate it with python3 model/sine_table.py > rtl/cpg_sine_table.v" >&2; \
	  exit 1; \
	fi

# Power and IR drop while the memory self-test runs (estimate)
# Each level's sign-off configuration, with the bench's memory test run and
# the test's own window as the workload, is written to the build folder and
# run there with the power and IR checks alone. The top then counts each tile
# at the tile's power in the same window, in place of its workload power.
MEM_POWER_OUT ?= $(BUILD)/mem_test_power
mem_power_window = printf '\n[power]\nworkload = "test=mem_test,seed=11"\nfrom_ns = "mem_test_start_ns"\nto_ns = "mem_test_end_ns"\n'

.PHONY: mem-test-power
mem-test-power:
	@mkdir -p $(MEM_POWER_OUT)
	{ cat signoff/cpg_tile$(GRADE_SUFFIX).toml; $(mem_power_window); } > $(MEM_POWER_OUT)/cpg_tile$(GRADE_SUFFIX).toml
	signoff run $(MEM_POWER_OUT)/cpg_tile$(GRADE_SUFFIX).toml --only power,ir -j $(THREADS) --out $(MEM_POWER_OUT)/cpg_tile
	tile_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(MEM_POWER_OUT)/cpg_tile/report.json) && \
	{ cat signoff/cpg_top$(GRADE_SUFFIX).toml; $(mem_power_window); echo "macro_mw.cpg_tile = $$tile_mw"; } > $(MEM_POWER_OUT)/cpg_top$(GRADE_SUFFIX).toml
	signoff run $(MEM_POWER_OUT)/cpg_top$(GRADE_SUFFIX).toml --only power,ir -j $(THREADS) --out $(MEM_POWER_OUT)/cpg_top

# Small copies of the final layout pictures for the documents (ImageMagick)
.PHONY: doc-images
doc-images: $(tile)/final/layout.png $(top)/final/layout.png
	convert $(top)/final/layout.png -resize 900x -colors 64 doc/images/cpg_top$(GRADE_SUFFIX)_routed.png
	convert $(tile)/final/layout.png -resize 400x -colors 64 doc/images/cpg_tile$(GRADE_SUFFIX)_routed.png

# Scan shift through every chain of each level, on the final netlist where it
# is newer than the stitching, else on the placed one
.PHONY: scan-check
scan-check: $(tile)/place/placed.odb $(top)/place/placed.odb
	bash tests/scan/scan_shift.sh cpg_tile
	bash tests/scan/scan_shift.sh cpg_top

# Utilization of each level against the specification's targets
UTILIZATION_DB ?= place/placed.odb
utilization_run = FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/$(UTILIZATION_DB) FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/utilization.tcl

UTILIZATION_LEVELS ?= cpg_tile cpg_top

.PHONY: utilization
utilization: $(foreach level,$(UTILIZATION_LEVELS),$(BUILD)/$(level)/$(UTILIZATION_DB))
	@status=0; \
	$(foreach level,$(UTILIZATION_LEVELS),$(call utilization_run,$(level)) || status=1;) \
	exit $$status

# Flat timing of the top with each tile's netlist and parasitics in place,
# and the hold that a tile loses there against its own timing.
# FLAT_TOP and FLAT_TILE name each level's netlist and SPEF files without
# their endings; FLAT_CLOCKS=ideal times a design without clock trees.
FLAT_TOP ?= $(BUILD)/cpg_top/views/cpg_top
FLAT_TILE ?= $(VIEWS)/cpg_tile
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(BUILD)/cpg_top/flat
FLAT_CORNERS := slow fast

.PHONY: flat-timing
flat-timing: $(foreach level,$(FLAT_TOP) $(FLAT_TILE),$(level).v $(foreach corner,$(FLAT_CORNERS),$(level)_$(corner).spef))
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in func shift; do \
	    log=$(FLAT_OUT)/$${corner}_$$mode.log; \
	    echo "flat timing: $$corner corner, $$mode mode, log in $$log"; \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_OUT=$(FLAT_OUT) FLOW_TOP=$(FLAT_TOP) FLOW_TILE=$(FLAT_TILE) \
	      FLOW_CLOCKS=$(FLAT_CLOCKS) $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^flat: .* wns ' $$log || tail -n 5 $$log; \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_OUT=$(FLAT_OUT) FLOW_TILE=$(FLAT_TILE) \
	      $(PNR_RUN) flow/tile_in_place.tcl >> $$log 2>&1 || status=1; \
	    grep '^tile in place: .* loss ' $$log || tail -n 5 $$log; \
	  done; \
	done; \
	exit $$status

# Worst setup paths at the slow corner and worst hold path at the fast corner
# of each level and mode, from the layout and parasitics of a sign-off run,
# for the run records. WORST_SIGNOFF holds the sign-off folders by name, and
# each level's table goes to WORST_OUT/LEVEL_worst_paths.txt. At the top the
# tile's Liberty and LEF come from VIEWS. OpenROAD reads the run here,
# because the layout tool timed the output ports 30 to 240 ps lower than
# sign-off, from another arrival at their reference pin.
WORST_SIGNOFF ?= build/signoff
WORST_OUT ?= $(BUILD)/worst_paths

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  rm -f $(WORST_OUT)/$${level}_worst_paths.txt; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      log=$(WORST_OUT)/$${level}_$${mode}_$$corner.log; \
	      echo "worst paths of $$level in $$mode mode at the $$corner corner, log in $$log"; \
	      FLOW_LEVEL=$$level FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_IN=$(WORST_SIGNOFF)/$${level}$(GRADE_SUFFIX) \
	        FLOW_VIEWS=$(VIEWS) FLOW_OUT=$(WORST_OUT) $(OPENROAD) flow/worst_paths.tcl > $$log 2>&1 \
	        || { status=1; tail -n 5 $$log; }; \
	      grep '^worst paths: ' $$log || true; \
	    done; \
	  done; \
	done; \
	exit $$status

# Slack at the slow corner by path class, for the run records: at detailed
# placement with ideal clocks, and behind the clock tree. Each level's tables
# go to CLASSES_OUT/LEVEL_STAGE.txt.
CLASSES_OUT ?= $(BUILD)/classes

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASSES_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  for stage in place/placed:ideal cts/cts:propagated; do \
	    database=$${stage%%:*}; \
	    clocks=$${stage#*:}; \
	    name=$${level}_$$(basename $$database); \
	    echo "path classes of $$level from $(BUILD)/$$level/$$database.odb, log in $(CLASSES_OUT)/$$name.log"; \
	    FLOW_LEVEL=$$level FLOW_IN=$(BUILD)/$$level/$$database.odb FLOW_CLOCKS=$$clocks FLOW_OUT=$(CLASSES_OUT)/$$name.txt \
	      FLOW_SDC=constraints/$${level}$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(VIEWS) $(PNR_RUN) flow/path_classes.tcl \
	      > $(CLASSES_OUT)/$$name.log 2>&1 || { status=1; tail -n 5 $(CLASSES_OUT)/$$name.log; }; \
	  done; \
	done; \
	exit $$status

# Power of each level by cell class, from the power table of a sign-off run
# and the layout that it read, for the run records. SIGNOFF_DIR holds the
# sign-off folders by name, and each level's table goes to
# POWER_OUT/NAME.txt and NAME.csv. OpenROAD reads the run here, as for the
# worst paths, because the layout tool does not read the sign-off database.
SIGNOFF_DIR ?= build/signoff
POWER_OUT ?= $(BUILD)/power_classes

.PHONY: power-classes
power-classes:
	@mkdir -p $(POWER_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  name=$${level}$(GRADE_SUFFIX); \
	  log=$(POWER_OUT)/$$name.log; \
	  echo "power classes of $$name from $(SIGNOFF_DIR)/$$name, log in $$log"; \
	  if FLOW_LEVEL=$$level FLOW_IN=$(SIGNOFF_DIR)/$$name FLOW_OUT=$(POWER_OUT) \
	    $(OPENROAD) flow/power_classes.tcl > $$log 2>&1; then \
	    cat $(POWER_OUT)/$$name.txt; \
	  else \
	    status=1; \
	    grep '^power classes: ' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	exit $$status

# Spare cells of each level from its final database, with the power of every
# spare gate closed from the level's sign-off run in SIGNOFF_DIR and the power
# that opening each quarter's gate adds. Each level's report goes to
# SPARE_OUT/LEVEL.txt. The router reads the database, because OpenROAD does
# not read the schema that the flow writes.
SPARE_OUT ?= $(BUILD)/spares

.PHONY: spare-report
spare-report:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  name=$${level}$(GRADE_SUFFIX); \
	  log=$(SPARE_OUT)/$$level.log; \
	  echo "spare report of $$name from $(BUILD)/$$level/final/final.odb and $(SIGNOFF_DIR)/$$name, log in $$log"; \
	  if FLOW_LEVEL=$$level FLOW_IN=$(BUILD)/$$level/final/final.odb FLOW_SIGNOFF=$(SIGNOFF_DIR)/$$name \
	    FLOW_SDC=constraints/$${level}$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(VIEWS) FLOW_OUT=$(SPARE_OUT)/$$level.txt \
	    $(PNR_RUN) flow/spare_report.tcl > $$log 2>&1; then \
	    cat $(SPARE_OUT)/$$level.txt; \
	  else \
	    status=1; \
	    grep '^spare report: ' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	exit $$status

# Cells that placement, repair, the clock tree, the ECO and routing added over
# the synthesized netlist with its scan flops, by class, at detailed
# placement, behind the clock tree and in the final database. REPAIR_BUILD
# names the build folder that is read, and each level's table goes to
# REPAIR_OUT/LEVEL_repair_classes.txt. An added cell of no class fails.
REPAIR_BUILD ?= $(BUILD)
REPAIR_OUT ?= $(BUILD)/repair_classes
REPAIR_STAGES := place/placed cts/cts final/final

.PHONY: repair-classes
repair-classes:
	@mkdir -p $(REPAIR_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  rm -f $(REPAIR_OUT)/$${level}_repair_classes.txt; \
	  log=$(REPAIR_OUT)/$${level}_scan.log; \
	  echo "repair classes of $$level: synthesized cells from $(REPAIR_BUILD)/$$level/scan/scan.odb, log in $$log"; \
	  if ! FLOW_LEVEL=$$level FLOW_IN=$(REPAIR_BUILD)/$$level/scan/scan.odb FLOW_OUT=$(REPAIR_OUT) \
	    $(PNR_RUN) flow/repair_classes.tcl > $$log 2>&1; then \
	    status=1; \
	    grep '^repair classes: ' $$log || tail -n 5 $$log; \
	    continue; \
	  fi; \
	  grep '^repair classes: ' $$log; \
	  for database in $(REPAIR_STAGES); do \
	    log=$(REPAIR_OUT)/$${level}_$$(basename $$database).log; \
	    echo "repair classes of $$level from $(REPAIR_BUILD)/$$level/$$database.odb, log in $$log"; \
	    FLOW_LEVEL=$$level FLOW_IN=$(REPAIR_BUILD)/$$level/$$database.odb FLOW_OUT=$(REPAIR_OUT) \
	      FLOW_BASE=$(REPAIR_OUT)/$${level}_scan.tsv $(PNR_RUN) flow/repair_classes.tcl > $$log 2>&1 || status=1; \
	    grep '^repair classes: ' $$log || tail -n 5 $$log; \
	  done; \
	  cat $(REPAIR_OUT)/$${level}_repair_classes.txt 2>/dev/null || true; \
	done; \
	exit $$status

# Strict antenna check of each level's GDS, where a diode protects a gate
# only from the metal that joins it upward. The GDS is not rebuilt here.
# ANTENNA_GDS and ANTENNA_CELL name the layout, ANTENNA_OUT the report's folder,
# and gates from ANTENNA_FLOOR up are listed, so the worst ratios show. The
# worst gate must stay ANTENNA_MARGIN percent under the limit.
ANTENNA_ALLOWED ?= 220
ANTENNA_FLOOR ?= 150
ANTENNA_MARGIN ?= 5
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna_run = $(KLAYOUT_PYTHON) flow/antenna_strict.py --deck $(ANTENNA_DECK) --gds $1 --top $2 \
  --out $3 --allowed $(ANTENNA_ALLOWED) --floor $(ANTENNA_FLOOR) --margin $(ANTENNA_MARGIN) --threads $(THREADS)

.PHONY: top-antennas tile-antennas
top-antennas: ANTENNA_GDS ?= $(top)/final/final.gds
top-antennas: ANTENNA_CELL ?= cpg_top
top-antennas: ANTENNA_OUT ?= $(top)/antennas
top-antennas:
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_CELL),$(ANTENNA_OUT))

tile-antennas: ANTENNA_GDS ?= $(tile)/final/final.gds
tile-antennas: ANTENNA_CELL ?= cpg_tile
tile-antennas: ANTENNA_OUT ?= $(tile)/antennas
tile-antennas:
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_CELL),$(ANTENNA_OUT))

# Clock latency at each corner and the pin and grid map of each level's
# final database, for the integration notes. Both read the databases and
# views as they stand and rebuild nothing. The clock report fails where a
# clock pin of an SRAM does not arrive with its A_CLK.
INTEGRATION_OUT ?= $(BUILD)/integration

.PHONY: clock-report pin-report
clock-report:
	@mkdir -p $(INTEGRATION_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  for corner in $(CORNERS); do \
	    log=$(INTEGRATION_OUT)/clocks_$${level}_$$corner.log; \
	    echo "clock report: $$level at the $$corner corner, log in $$log"; \
	    FLOW_LEVEL=$$level FLOW_IN=$(BUILD)/$$level/final/final.odb FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$$corner \
	      FLOW_OUT=$(INTEGRATION_OUT) $(PNR_RUN) flow/clock_report.tcl > $$log 2>&1 \
	      || { status=1; grep -q '^clocks: FAIL: ' $$log || tail -n 5 $$log; }; \
	    grep '^clocks: ' $$log || true; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock report: FAIL"; fi; \
	exit $$status

pin-report:
	@mkdir -p $(INTEGRATION_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  log=$(INTEGRATION_OUT)/pins_$$level.log; \
	  echo "pin report: $$level, log in $$log"; \
	  FLOW_LEVEL=$$level FLOW_IN=$(BUILD)/$$level/final/final.odb FLOW_VIEWS=$(VIEWS) \
	    FLOW_OUT=$(INTEGRATION_OUT) $(PNR_RUN) flow/pin_report.tcl > $$log 2>&1 \
	    || { status=1; tail -n 5 $$log; }; \
	  grep '^pins: ' $$log || true; \
	done; \
	exit $$status

# Metal-only ECO of the twelve-pair build: the patched sources and benches,
# and the ECO stage on each level's final database with its GDS, views and
# sign-off
include eco/rehearsal.mk
include flow/metal_eco.mk
