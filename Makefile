SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# KIT
# The flow platform's views, as sign-off reads them, and the kit's own for an SRAM
# that the platform lacks.
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RC_SETTING := $(PLATFORM)/setRC.tcl
THREADS    := 4

view = $(firstword $(wildcard $(PLATFORM)/$1 $(SRAM_VIEWS)/$1) $(SRAM_VIEWS)/$1)
macro_lefs = $(foreach m,$1,$(call view,lef/$m.lef))
macro_slow = $(foreach m,$1,$(call view,lib/$m_slow_1p08V_125C.lib))

# Synthesis maps every register to sg13g2_dfrbpq_1, which the floorplan swaps for its
# scan twin. Clock gates come only from the RTL, and no latch is wanted.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# PARTITION
mca_antenna_BUILD   ?= build/mca_antenna
mca_antenna_MACROS  := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
mca_antenna_SOURCES ?= rtl/mca_antenna.sv $(sort $(wildcard rtl/ant_*.sv)) \
                       rtl/mca_sram_sp1024x64.sv rtl/mca_sram_tp256x32.sv \
                       rtl/mca_clock_gate.sv rtl/mca_sync.sv rtl/mca_reset_sync.sv
mca_antenna_SDC     ?= constraints/mca_antenna.func.sdc
mca_antenna_UTILIZATION ?= 52
mca_antenna_ASPECT      ?= 1.3

# CONTENT STAMPS
# A stamp holds the digests of a stage's inputs and its settings. It is rewritten only
# when these change, so a stage runs again only for a change of content, not of date.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' $3; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# LEVEL RULES
# $1 is the level. Stages: synth, floorplan, pdn, place.
define level_rules
$1_DIR       := $$($1_BUILD)
$1_LEFS      := $(CELL_LEF) $$(call macro_lefs,$$($1_MACROS))
$1_LIBS      := $(CELL_SLOW) $$(call macro_slow,$$($1_MACROS))
$1_FLOW_ENV   = FLOW_DESIGN=$1 FLOW_BUILD=$$(abspath $$($1_DIR)) FLOW_COMMON=flow/common \
                FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$$($1_LEFS)" FLOW_LIBS="$$($1_LIBS)" \
                FLOW_RC=$(RC_SETTING) FLOW_SDC=$$($1_SDC) FLOW_THREADS=$(THREADS) \
                FLOW_NETLIST=$$($1_DIR)/synth/netlist.v \
                FLOW_UTILIZATION=$$($1_UTILIZATION) FLOW_ASPECT=$$($1_ASPECT)
$1_FLOW_INPUTS = flow/common/*.tcl $$($1_SDC) $(TECH_LEF) $$($1_LEFS) $$($1_LIBS) $(RC_SETTING)
$1_FLOW_SETTINGS = "$(PNR_VERSION)" $(THREADS) $$($1_UTILIZATION) $$($1_ASPECT)

synth-$1: $$($1_DIR)/synth/netlist.v
floorplan-$1: $$($1_DIR)/floorplan.odb
pdn-$1: $$($1_DIR)/pdn.odb
place-$1: $$($1_DIR)/place.odb
.PHONY: synth-$1 floorplan-$1 pdn-$1 place-$1

$$($1_DIR)/synth.stamp: FORCE
	$$(call stamp,$$@,$$($1_SOURCES) $$($1_SDC) $(SYNTH_SCRIPT) $(TECH_LEF) $$($1_LEFS) $$($1_LIBS),\
	  "$(SYNTH_VERSION)" $(THREADS) $(SYNTH_DONT_USE) $$($1_BLACKBOX))

$$($1_DIR)/synth/netlist.v: $$($1_DIR)/synth.stamp
	@mkdir -p $$(@D)
	printf '%s\n' $$(abspath $$($1_SOURCES)) > $$(@D)/sources.f
	SYNTH_TOP=$1 SYNTH_SOURCES=$$(@D)/sources.f SYNTH_SDC=$$($1_SDC) SYNTH_OUT=$$(@D) \
	SYNTH_LIBS="$$($1_LIBS)" SYNTH_LEFS="$(TECH_LEF) $$($1_LEFS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$$($1_BLACKBOX)" \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	awk '$$$$3 ~ /^sg13g2_/ && $$$$3 !~ /^sg13g2_(buf|tie|fill|decap|antenna)/ { logic += $$$$1 } \
	     END { print "logic cells without buffers and ties:", logic }' $$(@D)/cells.rpt | tee $$(@D)/count.rpt

$$($1_DIR)/floorplan.stamp: FORCE $$($1_DIR)/synth/netlist.v
	$$(call stamp,$$@,$$($1_DIR)/synth/netlist.v flow/$1/floorplan.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/floorplan.odb: $$($1_DIR)/floorplan.stamp $$($1_DIR)/synth/netlist.v
	$$(call run_stage,$1,floorplan)

$$($1_DIR)/pdn.stamp: FORCE $$($1_DIR)/floorplan.odb
	$$(call stamp,$$@,$$($1_DIR)/floorplan.odb flow/$1/pdn.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/pdn.odb: $$($1_DIR)/pdn.stamp $$($1_DIR)/floorplan.odb
	$$(call run_stage,$1,pdn)

$$($1_DIR)/place.stamp: FORCE $$($1_DIR)/pdn.odb
	$$(call stamp,$$@,$$($1_DIR)/pdn.odb flow/$1/place.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/place.odb: $$($1_DIR)/place.stamp $$($1_DIR)/pdn.odb
	$$(call run_stage,$1,place)
endef

# A stage runs in the router, then fails on any constraint that matched nothing.
define run_stage
	@mkdir -p $($1_DIR)
	$($1_FLOW_ENV) $(PNR_RUN) flow/$1/$2.tcl > $($1_DIR)/$2.log 2>&1 \
	  || { tail -30 $($1_DIR)/$2.log; rm -f $($1_DIR)/$2.odb; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $($1_DIR)/$2.log; then \
	  echo "$2: a constraint matches nothing"; rm -f $($1_DIR)/$2.odb; exit 1; fi
	@test -s $($1_DIR)/$2.odb || { echo "$2: no database written"; exit 1; }
endef

$(eval $(call level_rules,mca_antenna))

# SCAN SHIFT MODE
# The placed partition is timed once more under the shift constraints.
$(mca_antenna_DIR)/scan_shift.stamp: FORCE $(mca_antenna_DIR)/place.odb
	$(call stamp,$@,$(mca_antenna_DIR)/place.odb constraints/mca_antenna.scan_shift.sdc $(mca_antenna_FLOW_INPUTS),$(mca_antenna_FLOW_SETTINGS))
$(mca_antenna_DIR)/place_scan_shift.rpt: $(mca_antenna_DIR)/scan_shift.stamp
	$(mca_antenna_FLOW_ENV) FLOW_SDC=constraints/mca_antenna.scan_shift.sdc FLOW_REPORT=$(abspath $@) \
	  $(PNR_RUN) flow/common/mode_check.tcl > $(mca_antenna_DIR)/place_scan_shift.log 2>&1 \
	  || { tail -30 $(mca_antenna_DIR)/place_scan_shift.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(mca_antenna_DIR)/place_scan_shift.log; then \
	  echo "scan_shift: a constraint matches nothing"; rm -f $@; exit 1; fi

# CI
ci-flow: place-mca_antenna $(mca_antenna_DIR)/place_scan_shift.rpt
	@grep -H . $(mca_antenna_DIR)/synth/count.rpt $(mca_antenna_DIR)/place.rpt $(mca_antenna_DIR)/place_scan_shift.rpt
.PHONY: ci-flow

# EQUIVALENCE
equiv-mca_antenna: $(mca_antenna_DIR)/place.odb
	$(EQUIV_RUN) mca_antenna $(mca_antenna_DIR)/synth/sources.f $(mca_antenna_DIR)/place.v \
	  $(mca_antenna_DIR)/synth/stages $(mca_antenna_DIR)/equiv $(EQUIV_WALL_S) "$(mca_antenna_LIBS)"
.PHONY: equiv-mca_antenna

# TOP LEVEL
-include flow/mca_top/rules.mk

# TESTS
# The landing checks, as CI runs them.
test:
	tests/run_tests.sh
.PHONY: test

# PARTITION BACK END
# Clock tree, routing and GDS of the partition. These stages time the slow and the
# fast corner together, so their Liberty files are read per corner and not by the
# common setup.
BACKEND_THREADS := 8
backend_libs = $(PLATFORM)/lib/sg13g2_stdcell_$1.lib $(foreach m,$(mca_antenna_MACROS),$(call view,lib/$m_$2.lib))
mca_antenna_SLOW_LIBS := $(call backend_libs,slow_1p08V_125C,slow_1p08V_125C)
mca_antenna_FAST_LIBS := $(call backend_libs,fast_1p32V_m40C,fast_1p32V_m55C)
mca_antenna_BACKEND_ENV = $(mca_antenna_FLOW_ENV) FLOW_LIBS= FLOW_THREADS=$(BACKEND_THREADS) \
                          FLOW_SLOW_LIBS="$(mca_antenna_SLOW_LIBS)" FLOW_FAST_LIBS="$(mca_antenna_FAST_LIBS)"
mca_antenna_BACKEND_INPUTS = flow/mca_antenna/timing.tcl $(mca_antenna_FLOW_INPUTS) \
                             $(mca_antenna_SLOW_LIBS) $(mca_antenna_FAST_LIBS)
mca_antenna_BACKEND_SETTINGS = "$(PNR_VERSION)" $(BACKEND_THREADS)

# $1 is the stage, $2 the database it starts from and $3 the database it saves.
define backend_stage
$(mca_antenna_DIR)/$1.stamp: FORCE $(mca_antenna_DIR)/$2.odb
	$$(call stamp,$$@,$(mca_antenna_DIR)/$2.odb flow/mca_antenna/$1.tcl $$(mca_antenna_BACKEND_INPUTS),$$(mca_antenna_BACKEND_SETTINGS))
$(mca_antenna_DIR)/$3.odb: $(mca_antenna_DIR)/$1.stamp $(mca_antenna_DIR)/$2.odb
	$(mca_antenna_BACKEND_ENV) FLOW_RCX=$(PLATFORM)/rcx_patterns.rules \
	  $(PNR_RUN) flow/mca_antenna/$1.tcl > $(mca_antenna_DIR)/$1.log 2>&1 \
	  || { tail -30 $(mca_antenna_DIR)/$1.log; rm -f $$@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(mca_antenna_DIR)/$1.log; then \
	  echo "$1: a constraint matches nothing"; rm -f $$@; exit 1; fi
	@test -s $$@ || { echo "$1: no database written"; exit 1; }
$1-mca_antenna: $(mca_antenna_DIR)/$3.odb
.PHONY: $1-mca_antenna
endef

$(eval $(call backend_stage,cts,place,cts))
$(eval $(call backend_stage,route,cts,final))

# GDS
# The routed DEF is merged with the kit's layouts of the cells and SRAMs.
mca_antenna_GDS_LEFS  = $(TECH_LEF) $(mca_antenna_LEFS)
mca_antenna_GDS_FILES = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(mca_antenna_MACROS),$(call view,gds/$m.gds))
mca_antenna_GDS_INPUTS = $(mca_antenna_DIR)/final.def flow/mca_antenna/gds.py $(PLATFORM)/sg13g2.lyt \
                         $(PLATFORM)/sg13g2.map $(mca_antenna_GDS_LEFS) $(mca_antenna_GDS_FILES)

$(mca_antenna_DIR)/gds.stamp: FORCE $(mca_antenna_DIR)/final.odb
	$(call stamp,$@,$(mca_antenna_GDS_INPUTS),"$(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1)")
$(mca_antenna_DIR)/final.gds: $(mca_antenna_DIR)/gds.stamp $(mca_antenna_DIR)/final.odb
	GDS_DESIGN=mca_antenna GDS_DEF=$(mca_antenna_DIR)/final.def GDS_OUT=$@ \
	GDS_LYT=$(PLATFORM)/sg13g2.lyt GDS_MAP=$(PLATFORM)/sg13g2.map \
	GDS_LEFS="$(mca_antenna_GDS_LEFS)" GDS_FILES="$(mca_antenna_GDS_FILES)" \
	  $(PYTHON_EXE) flow/mca_antenna/gds.py > $(mca_antenna_DIR)/gds.log 2>&1 \
	  || { cat $(mca_antenna_DIR)/gds.log; rm -f $@; exit 1; }

gds-mca_antenna: $(mca_antenna_DIR)/final.gds
.PHONY: gds-mca_antenna

# ABSTRACT
# The top's rule writes the partition's views. Here they are taken from the routed
# database with its clock tree.
mca_antenna_ABSTRACT_STAGE := final
mca_antenna_CLOCK_TREE     := 1
$(mca_antenna_DIR)/abstract.stamp: $(mca_antenna_DIR)/$(mca_antenna_ABSTRACT_STAGE).odb
