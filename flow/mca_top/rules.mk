# TOP LEVELS
# mca_top is the 12-cell block and mca_top_c24 the 24-cell derivative, built from the same
# sources with the project define MCA_TOP_C24. Both run the scripts in flow/mca_top; the
# derivative reads its own settings after mca_top's.
TOP_LEVELS  := mca_top mca_top_c24
TOP_SOURCES := rtl/mca_top.sv $(sort $(wildcard rtl/top_*.sv)) \
               rtl/mca_sram_sp1024x32.sv rtl/mca_sram_sp512x32.sv \
               rtl/mca_clock_gate.sv rtl/mca_sync.sv rtl/mca_reset_sync.sv rtl/mca_antenna.sv

mca_top_BUILD           ?= build/mca_top
mca_top_SOURCES         ?= $(TOP_SOURCES)
mca_top_c24_BUILD       ?= build/mca_top_c24
mca_top_c24_SOURCES     ?= $(TOP_SOURCES)
mca_top_c24_DEFINES     := MCA_TOP_C24
mca_top_c24_SETTINGS    := flow/mca_top_c24/settings.tcl

define top_level_setup
$1_MACROS   := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
$1_BLACKBOX := mca_antenna
$1_SDC      := constraints/mca_top.func.sdc
$1_FLOW_DIR := flow/mca_top
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call top_level_setup,$(top))))
$(foreach top,$(TOP_LEVELS),$(eval $(call level_rules,$(top))))

mca_top_PLACED := $(mca_top_DIR)/place.odb

# PARTITION VIEWS
# The partition enters each top as its abstract, a LEF and one Liberty file a corner.
# Another folder of views may be named.
mca_top_VIEWS ?= $(mca_antenna_DIR)/abstract

define top_partition_views
$1_VIEWS       ?= $$(mca_top_VIEWS)
$1_LEFS        += $$($1_VIEWS)/mca_antenna.lef
$1_LIBS        += $$($1_VIEWS)/mca_antenna_slow.lib
$1_FLOW_INPUTS += flow/mca_top/settings.tcl flow/mca_top/scan_chains.tcl

$$($1_DIR)/synth.stamp $$($1_DIR)/floorplan.stamp: \
  $$($1_VIEWS)/mca_antenna.lef $$($1_VIEWS)/mca_antenna_slow.lib
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call top_partition_views,$(top))))

ABSTRACT_CORNERS := slow typ fast
CELL_LIB_slow    := slow_1p08V_125C
CELL_LIB_typ     := typ_1p20V_25C
CELL_LIB_fast    := fast_1p32V_m40C
MACRO_LIB_slow   := slow_1p08V_125C
MACRO_LIB_typ    := typ_1p20V_25C
MACRO_LIB_fast   := fast_1p32V_m55C
corner_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_LIB_$1).lib \
              $(foreach m,$(mca_antenna_MACROS),$(call view,lib/$m_$(MACRO_LIB_$1).lib))

# The abstract is written from the database of mca_antenna_ABSTRACT_STAGE. Each corner's
# session reads that stage's extracted parasitics of the corner when the stage is routed,
# and estimates them from the placement when it is not.
mca_antenna_ABSTRACT_STAGE ?= place
mca_antenna_CLOCK_TREE     ?= 0
mca_antenna_ABSTRACT_FROM   = $(mca_antenna_DIR)/$(mca_antenna_ABSTRACT_STAGE).odb
abstract_spef = $(if $(filter route final,$(mca_antenna_ABSTRACT_STAGE)),$(mca_antenna_DIR)/$(mca_antenna_ABSTRACT_STAGE)_$1.spef)
mca_antenna_ABSTRACT_SPEFS  = $(foreach c,$(ABSTRACT_CORNERS),$(call abstract_spef,$c))

$(mca_antenna_DIR)/abstract.stamp: FORCE $(mca_antenna_ABSTRACT_FROM) $(mca_antenna_ABSTRACT_SPEFS)
	$(call stamp,$@,$(mca_antenna_ABSTRACT_FROM) $(mca_antenna_ABSTRACT_SPEFS) flow/mca_top/abstract.tcl $(mca_antenna_SDC) \
	  $(foreach c,$(ABSTRACT_CORNERS),$(call corner_libs,$c)) $(mca_antenna_FLOW_INPUTS),\
	  $(mca_antenna_FLOW_SETTINGS) $(mca_antenna_CLOCK_TREE))

$(mca_antenna_DIR)/abstract/mca_antenna.lef $(foreach c,$(ABSTRACT_CORNERS),$(mca_antenna_DIR)/abstract/mca_antenna_$c.lib) &: \
  $(mca_antenna_DIR)/abstract.stamp
	@mkdir -p $(mca_antenna_DIR)/abstract
	$(foreach c,$(ABSTRACT_CORNERS),\
	  $(mca_antenna_FLOW_ENV) FLOW_LIBS="$(call corner_libs,$c)" ABSTRACT_CORNER=$c \
	  ABSTRACT_DB=$(mca_antenna_ABSTRACT_FROM) ABSTRACT_SPEF=$(call abstract_spef,$c) ABSTRACT_SDC=$(mca_antenna_SDC) \
	  ABSTRACT_VIEWS=$(abspath $(mca_antenna_DIR)/abstract) ABSTRACT_CLOCK_TREE=$(mca_antenna_CLOCK_TREE) \
	  $(PNR_RUN) flow/mca_top/abstract.tcl > $(mca_antenna_DIR)/abstract/$c.log 2>&1 \
	  || { tail -30 $(mca_antenna_DIR)/abstract/$c.log; rm -f $(mca_antenna_DIR)/abstract/mca_antenna_$c.lib; exit 1; };)
	@test -s $(mca_antenna_DIR)/abstract/mca_antenna.lef || { echo "abstract: no LEF written"; exit 1; }

abstract-mca_antenna: $(mca_antenna_DIR)/abstract/mca_antenna.lef
.PHONY: abstract-mca_antenna

# SCAN SHIFT MODE
define top_scan_shift
$$($1_DIR)/scan_shift.stamp: FORCE $$($1_DIR)/place.odb
	$$(call stamp,$$@,$$($1_DIR)/place.odb constraints/mca_top.scan_shift.sdc $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/place_scan_shift.rpt: $$($1_DIR)/scan_shift.stamp
	$$($1_FLOW_ENV) FLOW_SDC=constraints/mca_top.scan_shift.sdc FLOW_REPORT=$$(abspath $$@) \
	  $$(PNR_RUN) flow/common/mode_check.tcl > $$($1_DIR)/place_scan_shift.log 2>&1 \
	  || { tail -30 $$($1_DIR)/place_scan_shift.log; rm -f $$@; exit 1; }
	@if grep -E '$$(PNR_UNMATCHED)' $$($1_DIR)/place_scan_shift.log; then \
	  echo "scan_shift: a constraint matches nothing"; rm -f $$@; exit 1; fi
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call top_scan_shift,$(top))))

# FLOORPLAN AND SCAN CHECK
# The partition's utilization is judged on its floorplan, all else on the placed designs.
CHECK_RUN = $(PNR_RUN) flow/checks/floorplan_check.tcl
check_level = CHECK_LEVEL=$1 CHECK_STAGE=$2 CHECK_DB=$3 CHECK_UTILIZATION=$(mca_antenna_UTILIZATION) \
              CHECK_FAULT=$4 $(CHECK_RUN)

check-floorplan: $(mca_top_PLACED) $(mca_antenna_DIR)/floorplan.odb $(mca_antenna_DIR)/place.odb
	@status=0; \
	$(call check_level,mca_antenna,floorplan,$(mca_antenna_DIR)/floorplan.odb,) > $(mca_top_DIR)/check_partition_floorplan.log 2>&1 || status=1; \
	$(call check_level,mca_antenna,place,$(mca_antenna_DIR)/place.odb,) > $(mca_top_DIR)/check_partition.log 2>&1 || status=1; \
	$(call check_level,mca_top,place,$(mca_top_PLACED),) > $(mca_top_DIR)/check_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL) |passed,|rror' $(mca_top_DIR)/check_partition_floorplan.log \
	  $(mca_top_DIR)/check_partition.log $(mca_top_DIR)/check_top.log; \
	exit $$status

# The check must fail on a spoiled floorplan: one partition mirrored, one channel
# widened past the plan's limit and a spare flop taken into a scan chain.
CHECK_FAULT_CASE := tests/cases/floorplan_check/spoiled_top.tcl
check-floorplan-fault: $(mca_top_PLACED)
	@if $(call check_level,mca_top,place,$(mca_top_PLACED),$(CHECK_FAULT_CASE)) > $(mca_top_DIR)/check_fault.log 2>&1; then \
	  echo "the check passed the spoiled floorplan of $(CHECK_FAULT_CASE)"; exit 1; fi
	@grep -q '^FAIL mca_top:orientation/u_ant2 ' $(mca_top_DIR)/check_fault.log \
	  && grep -q '^FAIL mca_top:channel/u_ant3 ' $(mca_top_DIR)/check_fault.log \
	  && grep -q '^FAIL mca_top:scan_spares ' $(mca_top_DIR)/check_fault.log \
	  || { echo "the check failed, but not on the spoiled items:"; grep -E '^FAIL|rror' $(mca_top_DIR)/check_fault.log; exit 1; }
	@grep -E '^FAIL' $(mca_top_DIR)/check_fault.log
	@echo "the spoiled floorplan was caught"

.PHONY: check-floorplan check-floorplan-fault

# BACK END
# Clock tree, routing and the closing ECO of the top. These stages time the slow, typical
# and fast corners together, each with the partition's view of that corner, so their
# Liberty files are read per corner and not by the common setup.
TOP_BACKEND_THREADS := 6
top_backend_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_LIB_$1).lib \
                   $(foreach m,$(mca_top_MACROS),$(call view,lib/$m_$(MACRO_LIB_$1).lib)) \
                   $(mca_top_VIEWS)/mca_antenna_$1.lib
define top_backend
$1_SLOW_LIBS := $$(call top_backend_libs,slow)
$1_TYP_LIBS  := $$(call top_backend_libs,typ)
$1_FAST_LIBS := $$(call top_backend_libs,fast)
$1_BACKEND_ENV = $$($1_FLOW_ENV) FLOW_LIBS= FLOW_THREADS=$$(TOP_BACKEND_THREADS) \
                 FLOW_SLOW_LIBS="$$($1_SLOW_LIBS)" FLOW_TYP_LIBS="$$($1_TYP_LIBS)" \
                 FLOW_FAST_LIBS="$$($1_FAST_LIBS)" FLOW_RCX=$$(PLATFORM)/rcx_patterns.rules \
                 FLOW_SHIFT_SDC=constraints/mca_top.scan_shift.sdc
$1_BACKEND_INPUTS = flow/mca_top/timing.tcl flow/mca_top/clock.tcl flow/mca_top/antennas.tcl \
                    constraints/mca_top.scan_shift.sdc \
                    $$($1_FLOW_INPUTS) $$($1_SLOW_LIBS) $$($1_TYP_LIBS) $$($1_FAST_LIBS) \
                    $$(PLATFORM)/rcx_patterns.rules
$1_BACKEND_SETTINGS = "$$(PNR_VERSION)" $$(TOP_BACKEND_THREADS)
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call top_backend,$(top))))

# $1 is the stage, $2 the database it starts from, $3 the database it saves and $4 the top.
define top_stage
$($4_DIR)/$1.stamp: FORCE $($4_DIR)/$2.odb
	$$(call stamp,$$@,$($4_DIR)/$2.odb flow/mca_top/$1.tcl $$($4_BACKEND_INPUTS),$$($4_BACKEND_SETTINGS))
$($4_DIR)/$3.odb: $($4_DIR)/$1.stamp | $($4_DIR)/$2.odb
	$($4_BACKEND_ENV) $(PNR_RUN) flow/mca_top/$1.tcl > $($4_DIR)/$1.log 2>&1 \
	  || { tail -30 $($4_DIR)/$1.log; rm -f $$@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $($4_DIR)/$1.log; then \
	  echo "$1: a constraint matches nothing"; rm -f $$@; exit 1; fi
	@test -s $$@ || { echo "$1: no database written"; exit 1; }
$1-$4: $($4_DIR)/$3.odb
.PHONY: $1-$4
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call top_stage,cts,place,cts,$(top))))
$(foreach top,$(TOP_LEVELS),$(eval $(call top_stage,route,cts,route,$(top))))
# The closing ECO writes each top's final database.
$(foreach top,$(TOP_LEVELS),$(eval $(call top_stage,eco,route,final,$(top))))

# EQUIVALENCE
# The top's final netlist against the RTL, with the partition and the SRAMs compared at
# their pins.
equiv-mca_top: $(mca_top_DIR)/final.odb $(mca_top_DIR)/synth/netlist.v
	$(EQUIV_RUN) mca_top $(mca_top_DIR)/synth/sources.f $(mca_top_DIR)/final.v \
	  $(mca_top_DIR)/synth/stages $(mca_top_DIR)/equiv $(EQUIV_WALL_S) "$(abspath $(mca_top_LIBS))" "clk ring_clk" mca_antenna

# A copy of the final netlist with one NAND2 of the ring node made a NOR2 must differ. A
# swap in the sequencer's state logic left the checker without an answer, which the
# target does not take as a difference.
EQUIV_FAULT_DIR := $(mca_top_DIR)/equiv_fault
equiv-mca_top-fault: $(mca_top_DIR)/final.odb $(mca_top_DIR)/synth/netlist.v
	@mkdir -p $(EQUIV_FAULT_DIR)
	python3 tests/cases/equiv/swap_cell.py $(mca_top_DIR)/final.v $(EQUIV_FAULT_DIR)/final.v u_ring_node > $(EQUIV_FAULT_DIR)/swap.txt
	@cat $(EQUIV_FAULT_DIR)/swap.txt
	@if $(EQUIV_RUN) mca_top $(mca_top_DIR)/synth/sources.f $(EQUIV_FAULT_DIR)/final.v \
	  $(mca_top_DIR)/synth/stages $(EQUIV_FAULT_DIR)/run $(EQUIV_WALL_S) "$(abspath $(mca_top_LIBS))" \
	  "clk ring_clk" mca_antenna > $(EQUIV_FAULT_DIR)/run.log 2>&1; then \
	  echo "a netlist with a swapped cell passed as equal to the RTL"; exit 1; fi
	@grep -m1 -o 'Verdict: [A-Z-]*' $(EQUIV_FAULT_DIR)/run.log | grep -qx 'Verdict: NOT-EQUIVALENT' \
	  || { echo "the equivalence check failed, but gave no difference:"; tail -5 $(EQUIV_FAULT_DIR)/run.log; exit 1; }
	@echo "the netlist with a swapped cell differs from the RTL"
.PHONY: equiv-mca_top equiv-mca_top-fault

# The closing ECO writes the extracted parasitics of each corner with the final views.
define top_outputs
$$($1_DIR)/final_slow.spef $$($1_DIR)/final_typ.spef $$($1_DIR)/final_fast.spef \
  $$($1_DIR)/final.def $$($1_DIR)/final.v: $$($1_DIR)/final.odb

# GDS
# The routed DEF is merged with the kit's layouts of the cells and SRAMs and with the
# partition's GDS, the same file for all four instances. The partition's GDS is read
# as it stands and never rebuilt from here, since its own back end makes it.
$1_GDS_LEFS  = $$(TECH_LEF) $$($1_LEFS)
$1_GDS_FILES = $$(PLATFORM)/gds/sg13g2_stdcell.gds $$(foreach m,$$($1_MACROS),$$(call view,gds/$$m.gds))
$1_GDS_PARTITIONS = $$(mca_antenna_DIR)/final.gds
$1_GDS_INPUTS = $$($1_DIR)/final.def flow/mca_top/gds.py $$(PLATFORM)/sg13g2.lyt $$(PLATFORM)/sg13g2.map \
                $$($1_GDS_LEFS) $$($1_GDS_FILES) $$($1_GDS_PARTITIONS)

$$($1_DIR)/gds.stamp: FORCE $$($1_DIR)/final.odb
	$$(call stamp,$$@,$$($1_GDS_INPUTS),"$$(KLAYOUT_VERSION)")
$$($1_DIR)/final.gds: $$($1_DIR)/gds.stamp | $$($1_DIR)/final.odb
	GDS_DESIGN=$1 GDS_DEF=$$($1_DIR)/final.def GDS_OUT=$$@ \
	GDS_LYT=$$(PLATFORM)/sg13g2.lyt GDS_MAP=$$(PLATFORM)/sg13g2.map \
	GDS_LEFS="$$($1_GDS_LEFS)" GDS_FILES="$$($1_GDS_FILES)" GDS_PARTITIONS="$$($1_GDS_PARTITIONS)" \
	  $$(PYTHON_EXE) flow/mca_top/gds.py > $$($1_DIR)/gds.log 2>&1 \
	  || { cat $$($1_DIR)/gds.log; rm -f $$@; exit 1; }

gds-$1: $$($1_DIR)/final.gds
.PHONY: gds-$1

# BLOCK VIEWS
# The block's own LEF and Liberty views for chip integration, written from its final
# database with the extracted parasitics and the partition's view of each corner, one
# corner a session. Only func mode has views.
$1_VIEW_DIR := $$($1_DIR)/views
$1_VIEW_FILES := $$($1_VIEW_DIR)/$1.lef $$(foreach c,$$(ABSTRACT_CORNERS),$$($1_VIEW_DIR)/$1_$$c.lib)

$$($1_DIR)/views.stamp: FORCE $$($1_DIR)/final.odb
	$$(call stamp,$$@,$$($1_DIR)/final.odb flow/mca_top/views.tcl flow/mca_top/view_lef.tcl flow/mca_top/view_arcs.py $$($1_SDC) \
	  $$(foreach c,$$(ABSTRACT_CORNERS),$$($1_DIR)/final_$$c.spef $$(call top_backend_libs,$$c)) $$($1_FLOW_INPUTS),\
	  $$($1_FLOW_SETTINGS))

$$($1_VIEW_FILES) &: $$($1_DIR)/views.stamp
	@rm -rf $$($1_VIEW_DIR)
	@mkdir -p $$($1_VIEW_DIR)
	$$(foreach c,$$(ABSTRACT_CORNERS),\
	  $$($1_FLOW_ENV) FLOW_LIBS="$$(call top_backend_libs,$$c)" VIEW_CORNER=$$c \
	  VIEW_DB=$$($1_DIR)/final.odb VIEW_SPEF=$$($1_DIR)/final_$$c.spef VIEW_SDC=$$($1_SDC) \
	  VIEW_DIR=$$(abspath $$($1_VIEW_DIR)) \
	  $$(PNR_RUN) flow/mca_top/views.tcl > $$($1_VIEW_DIR)/$$c.log 2>&1 \
	  || { tail -30 $$($1_VIEW_DIR)/$$c.log; rm -f $$($1_VIEW_DIR)/$1_$$c.lib; exit 1; };)
	@if grep -E '$$(PNR_UNMATCHED)' $$($1_VIEW_DIR)/*.log; then \
	  echo "views: a constraint matches nothing"; rm -f $$($1_VIEW_FILES); exit 1; fi
	@test -s $$($1_VIEW_DIR)/$1.lef || { echo "views: no LEF written"; exit 1; }
	python3 flow/mca_top/view_arcs.py --design $1 --views $$($1_VIEW_DIR) --report $$($1_VIEW_DIR)/arcs.rpt \
	  || { rm -f $$($1_VIEW_FILES); exit 1; }

views-$1: $$($1_VIEW_FILES)
.PHONY: views-$1
endef

KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1)
$(foreach top,$(TOP_LEVELS),$(eval $(call top_outputs,$(top))))

# A fast view that is a copy of the slow one, as a session with every corner loaded would
# write it, must fail the corner order of the key arcs.
VIEW_ARCS_FAULT_DIR := build/checks/view_arcs_fault
check-view-arcs-fault: $(mca_top_VIEW_FILES)
	@rm -rf $(VIEW_ARCS_FAULT_DIR)
	@mkdir -p $(VIEW_ARCS_FAULT_DIR)
	cp $(mca_top_VIEW_DIR)/mca_top_slow.lib $(mca_top_VIEW_DIR)/mca_top_typ.lib $(VIEW_ARCS_FAULT_DIR)/
	cp $(mca_top_VIEW_DIR)/mca_top_slow.lib $(VIEW_ARCS_FAULT_DIR)/mca_top_fast.lib
	@if python3 flow/mca_top/view_arcs.py --views $(VIEW_ARCS_FAULT_DIR) --report $(VIEW_ARCS_FAULT_DIR)/arcs.rpt \
	  > $(VIEW_ARCS_FAULT_DIR)/arcs.log 2>&1; then echo "the view arcs passed a fast view with the slow delays"; exit 1; fi
	@grep -q '^FAIL clock tree, latest sink: ' $(VIEW_ARCS_FAULT_DIR)/arcs.log \
	  && grep -q '^FAIL res_valid clock-to-output, late: ' $(VIEW_ARCS_FAULT_DIR)/arcs.log \
	  || { echo "the view arcs failed, but not on the corner order:"; cat $(VIEW_ARCS_FAULT_DIR)/arcs.log; exit 1; }
	@grep '^FAIL' $(VIEW_ARCS_FAULT_DIR)/arcs.log
	@echo "the fast view with the slow delays was caught"

.PHONY: check-view-arcs-fault
