# Metal-only ECO

# The twelve-pair build alone carries the rehearsed change. Each level's
# final routed database takes its change file from ECO_CHANGES, and the
# ECO's databases, GDS, views, synthesis and flat timing stand in ECO_OUT.
# ECO_FROM names the build that holds the release's final databases, and
# ECO_SRC the patched copy of the sources that eco-sources writes.
.PHONY: eco eco-gds eco-views eco-synth eco-flat-timing eco-signoff

ifeq ($(GRADE),p3)

ECO_FROM ?= $(BUILD)
ECO_OUT ?= $(BUILD)/eco
ECO_SRC ?= $(BUILD)/eco/src
ECO_CHANGES ?= eco
ECO_SIGNOFF ?= build/signoff
ECO_VIEWS := $(ECO_OUT)/cpg_tile/views

eco_change = $(ECO_CHANGES)/$1$(GRADE_SUFFIX).change

# The release's inputs of a level, with the ECO's tile views at the top
eco_inputs = $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(call level_inputs,$1))

# ECO stage of a level on its final database
# $(call metal_eco,LEVEL)
define metal_eco
$(call stamp,$(ECO_OUT)/$1/inputs.sha256,$(ECO_FROM)/$1/final/final.odb $(call eco_change,$1) \
  flow/metal_eco.tcl flow/extract.tcl $(call eco_inputs,$1))

$(ECO_OUT)/$1/eco.odb $(ECO_OUT)/$1/eco.def $(ECO_OUT)/$1/eco.v &: $(ECO_OUT)/$1/inputs.sha256
	@echo "$1: metal-only ECO from $(call eco_change,$1), log in $$(@D)/eco.log"
	FLOW_LEVEL=$1 FLOW_IN=$(ECO_FROM)/$1/final/final.odb FLOW_CHANGE=$(call eco_change,$1) FLOW_OUT=$(ECO_OUT)/$1/eco.odb \
	  FLOW_SDC=constraints/$1$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(ECO_VIEWS) $(PNR_RUN) flow/metal_eco.tcl 2>&1 \
	  | tee $$(@D)/eco.log
endef
$(eval $(call metal_eco,cpg_tile))
$(eval $(call metal_eco,cpg_top))

# GDS of a level, merged as the release's, with the ECO's tile at the top
# $(call eco_gds,LEVEL)
define eco_gds
$(call stamp,$(ECO_OUT)/$1/gds.sha256,$(ECO_OUT)/$1/eco.def flow/gds.py \
  $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(call gds_lefs,$1) $(call gds_cells,$1)))

$(ECO_OUT)/$1/eco.gds: $(ECO_OUT)/$1/gds.sha256
	@echo "$1: ECO GDS, log in $$(@D)/gds.log"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_OUT)/$1/eco.def --top $1 \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(call gds_lefs,$1)) \
	  --gds $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(call gds_cells,$1)) --out $$@ 2>&1 | tee $$(@D)/gds.log
endef
$(eval $(call eco_gds,cpg_tile))
$(eval $(call eco_gds,cpg_top))

# Views of a level, one session a corner, as the release's
# The top's views serve its flat timing.
eco_views_files = $(ECO_OUT)/$1/views/$1.lef $(foreach corner,$(CORNERS),$(ECO_OUT)/$1/views/$1_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),$(ECO_OUT)/$1/views/$1_$(corner).spef) \
  $(ECO_OUT)/$1/views/$1.gds $(ECO_OUT)/$1/views/$1.v

# $(call eco_views,LEVEL)
define eco_views
$(call stamp,$(ECO_OUT)/$1/views/inputs.sha256,$(ECO_OUT)/$1/eco.odb $(ECO_OUT)/$1/eco.gds \
  flow/views.tcl flow/extract.tcl $(call eco_inputs,$1))

$(call eco_views_files,$1) &: $(ECO_OUT)/$1/views/inputs.sha256
	for corner in $(CORNERS); do \
	  echo "$1: $$$$corner views of the ECO, log in $$(@D)/views_$$$$corner.log"; \
	  FLOW_LEVEL=$1 FLOW_IN=$(ECO_OUT)/$1/eco.odb FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner \
	    FLOW_SDC=constraints/$1$(GRADE_SUFFIX)_func.sdc FLOW_VIEWS=$(ECO_VIEWS) $(PNR_RUN) flow/views.tcl 2>&1 \
	    | tee $$(@D)/views_$$$$corner.log || exit 1; \
	done
	cp $(ECO_OUT)/$1/eco.gds $$(@D)/$1.gds
	cp $(ECO_OUT)/$1/eco.v $$(@D)/$1.v
endef
$(eval $(call eco_views,cpg_tile))
$(eval $(call eco_views,cpg_top))

# Synthesis of the patched copy of each level
# Its hashes are taken once eco-sources has written the copy, so synthesis
# runs again only when the patched sources change.
# $(call eco_synth,LEVEL)
define eco_synth
$(ECO_OUT)/$1/synth/inputs.sha256: eco-sources FORCE
	@mkdir -p $$(@D)
	@sha256sum tools/synth.tcl constraints/$1$(GRADE_SUFFIX)_func.sdc constraints/$1_*.tcl \
	  $(ECO_SRC)/rtl/*.v $(ECO_SRC)/rtl/*.vh > $$@.new
	@echo "defines: $(RTL_DEFINES)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_OUT)/$1/synth/synth.v: private RTL_DIR := $(ECO_SRC)/rtl
$(ECO_OUT)/$1/synth/synth.v: $(ECO_OUT)/$1/synth/inputs.sha256
	@echo "synthesis of the patched $1, log in $$(@D)/synth.log"
	$$(SYNTH_RUN) $1 $$(@D) constraints/$1$(GRADE_SUFFIX)_func.sdc > $$(@D)/synth.log 2>&1 \
	  || { tail -n 40 $$(@D)/synth.log; exit 1; }
	@grep -h -e '^synth:' $$(@D)/synth.log
endef
$(eval $(call eco_synth,cpg_tile))
$(eval $(call eco_synth,cpg_top))

eco: $(ECO_OUT)/cpg_tile/eco.odb $(ECO_OUT)/cpg_top/eco.odb
eco-gds: $(ECO_OUT)/cpg_tile/eco.gds $(ECO_OUT)/cpg_top/eco.gds
eco-views: $(call eco_views_files,cpg_tile) $(call eco_views_files,cpg_top)
eco-synth: $(ECO_OUT)/cpg_tile/synth/synth.v $(ECO_OUT)/cpg_top/synth/synth.v

# Flat timing of the ECO's top with the ECO's tile in each place
eco-flat-timing: eco-views
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO_OUT)/cpg_top/views/cpg_top \
	  FLAT_TILE=$(ECO_VIEWS)/cpg_tile FLAT_OUT=$(ECO_OUT)/cpg_top/flat

# Sign-off of each level at the ECO's names, the tile first, whose run the
# top's reads. The configurations get the folders of this build. Only
# SIGNOFF PASS passes: an open item fails here too.
eco_signoff_vars = -D release=$(ECO_FROM) -D eco=$(ECO_OUT) -D src=$(ECO_SRC)

eco-signoff: eco-gds eco-views eco-synth
	@status=0; \
	for level in $(LEVELS); do \
	  name=$${level}$(GRADE_SUFFIX)_eco; \
	  views=; \
	  if [ $$level = cpg_top ]; then views="-D tile_views=$(ECO_VIEWS)"; fi; \
	  echo "sign-off of $$name, report in $(ECO_SIGNOFF)/$$name/report.json, log in $(ECO_OUT)/$$name.log"; \
	  signoff run signoff/$$name.toml $(eco_signoff_vars) $$views -j $(THREADS) --out $(ECO_SIGNOFF)/$$name \
	    $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_OUT)/$$name.log; \
	  if ! tail -n 1 $(ECO_OUT)/$$name.log | grep -q "^SIGNOFF PASS $$name:"; then \
	    echo "$$name: the run does not end with SIGNOFF PASS"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

else

eco eco-gds eco-views eco-synth eco-flat-timing eco-signoff:
	@echo "the metal-only ECO is rehearsed on the twelve-pair build: make GRADE=p3 $@"
	@exit 1

endif
