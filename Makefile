# Petrel-CPG

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD := build
OPENROAD ?= openroad -exit -no_init -no_splash
VIEWS := $(BUILD)/cpg_tile/views
CORNERS := slow typ fast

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
	FLOW_LEVEL=$1 FLOW_IN=$5 FLOW_OUT=$$@ FLOW_SDC=constraints/$1_func.sdc FLOW_VIEWS=$(VIEWS) \
	  $(PNR_RUN) $(firstword $6) 2>&1 | tee $$(@D)/$3.log

.PHONY: $2-$3
$2-$3: $(BUILD)/$1/$3/$4
endef

level_inputs = flow/setup.tcl flow/$1/settings.tcl $(wildcard constraints/$1_*) \
  $(if $(filter cpg_top,$1),$(VIEWS)/cpg_tile.lef $(VIEWS)/cpg_tile_slow.lib)

# Tile stages
tile := $(BUILD)/cpg_tile
$(eval $(call stage,cpg_tile,tile,floorplan,floorplan.odb,$(tile)/synth/synth.v,flow/cpg_tile/floorplan.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,pins,pins.odb,$(tile)/floorplan/floorplan.odb,flow/cpg_tile/pins.tcl))
$(eval $(call stage,cpg_tile,tile,scan,scan.odb,$(tile)/pins/pins.odb,flow/scan_swap.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,grid,grid.odb,$(tile)/scan/scan.odb,flow/cpg_tile/grid.tcl))
$(eval $(call stage,cpg_tile,tile,registers,registers.odb,$(tile)/grid/grid.odb,flow/cpg_tile/registers.tcl flow/cpg_tile/register_plan.tcl))
$(eval $(call stage,cpg_tile,tile,global,global.odb,$(tile)/registers/registers.odb,flow/global_place.tcl))
$(eval $(call stage,cpg_tile,tile,stitch,stitch.odb,$(tile)/global/global.odb,flow/scan_stitch.tcl flow/scan.tcl))
$(eval $(call stage,cpg_tile,tile,repair,repair.odb,$(tile)/stitch/stitch.odb,flow/repair.tcl))
$(eval $(call stage,cpg_tile,tile,place,placed.odb,$(tile)/repair/repair.odb,flow/detail_place.tcl))
$(eval $(call stage,cpg_tile,tile,report,summary.txt,$(tile)/place/placed.odb,flow/report.tcl))

# Top stages
top := $(BUILD)/cpg_top
$(eval $(call stage,cpg_top,top,floorplan,floorplan.odb,$(top)/synth/synth.v,flow/cpg_top/floorplan.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,macros,macros.odb,$(top)/floorplan/floorplan.odb,flow/cpg_top/macros.tcl))
$(eval $(call stage,cpg_top,top,pins,pins.odb,$(top)/macros/macros.odb,flow/cpg_top/pins.tcl))
$(eval $(call stage,cpg_top,top,scan,scan.odb,$(top)/pins/pins.odb,flow/scan_swap.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,grid,grid.odb,$(top)/scan/scan.odb,flow/cpg_top/grid.tcl))
$(eval $(call stage,cpg_top,top,global,global.odb,$(top)/grid/grid.odb,flow/global_place.tcl))
$(eval $(call stage,cpg_top,top,stitch,stitch.odb,$(top)/global/global.odb,flow/scan_stitch.tcl flow/scan.tcl))
$(eval $(call stage,cpg_top,top,repair,repair.odb,$(top)/stitch/stitch.odb,flow/repair.tcl))
$(eval $(call stage,cpg_top,top,place,placed.odb,$(top)/repair/repair.odb,flow/detail_place.tcl))
$(eval $(call stage,cpg_top,top,report,summary.txt,$(top)/place/placed.odb,flow/report.tcl))

# Tile views for the top, one session a corner
$(eval $(call stamp,$(VIEWS)/inputs.sha256,$(tile)/place/placed.odb flow/cpg_tile/views.tcl $(call level_inputs,cpg_tile)))

$(VIEWS)/cpg_tile.lef $(foreach corner,$(CORNERS),$(VIEWS)/cpg_tile_$(corner).lib) &: $(VIEWS)/inputs.sha256
	for corner in $(CORNERS); do \
	  echo "cpg_tile: $$corner view, log in $(@D)/views_$$corner.log"; \
	  FLOW_LEVEL=cpg_tile FLOW_IN=$(tile)/place/placed.odb FLOW_OUT=$(@D) FLOW_CORNER=$$corner \
	    FLOW_SDC=constraints/cpg_tile_func.sdc $(PNR_RUN) flow/cpg_tile/views.tcl 2>&1 \
	    | tee $(@D)/views_$$corner.log || exit 1; \
	done

.PHONY: tile-views
tile-views: $(VIEWS)/cpg_tile.lef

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

# Floorplan, scan and register checks of the placed design
check_run = FLOW_LEVEL=$1 FLOW_IN=$(BUILD)/$1/place/placed.odb FLOW_VIEWS=$(VIEWS) $(PNR_RUN) $2

.PHONY: tile-check top-check tile-check-registers
tile-check: $(tile)/place/placed.odb tile-check-registers
	$(call check_run,cpg_tile,flow/check_floorplan.tcl)

tile-check-registers: $(tile)/place/placed.odb
	$(call check_run,cpg_tile,flow/cpg_tile/check_registers.tcl)

top-check: $(top)/place/placed.odb
	$(call check_run,cpg_top,flow/check_floorplan.tcl)

# Levels and the whole flow
.PHONY: place report check FORCE
tile-report: $(tile)/report/layout.png
top-report: $(top)/report/layout.png
place: tile-place top-place
report: tile-report top-report
check: tile-check top-check
FORCE:

# Checks that CI runs
.PHONY: test
test:
	bash tests/run_checks.sh

# Small copies of the layout pictures for the documents (ImageMagick)
.PHONY: doc-images
doc-images: $(tile)/report/layout.png $(top)/report/layout.png
	convert $(top)/report/layout.png -resize 900x -colors 64 doc/images/cpg_top_placed.png
	convert $(tile)/report/layout.png -resize 400x -colors 64 doc/images/cpg_tile_placed.png
