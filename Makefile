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

# MAIN CLOCK
# Every functional SDC sources the period of clk from one file. Make reads the same
# number for the simulation runs of the own checks.
PERIOD_DEFINITION := constraints/period.tcl
CLK_PERIOD_NS     := $(shell sed -n 's/^ *set ::clk_period_ns \([0-9.]*\)$$/\1/p' $(PERIOD_DEFINITION))
ifneq ($(words $(CLK_PERIOD_NS)),1)
$(error $(PERIOD_DEFINITION): expected one line 'set ::clk_period_ns NUMBER')
endif

# The same GDS also serves the slower grade. Its hand-off SDCs, the block views and the
# hand-over resets are checked at its period as well.
SLOWER_GRADE_PERIOD_NS := 10.0
SLOWER_GRADE           := grade_$(subst .,p,$(SLOWER_GRADE_PERIOD_NS))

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
mca_antenna_FLOW_DIR := flow/mca_antenna
mca_antenna_MACROS  := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
mca_antenna_SOURCES ?= rtl/mca_antenna.sv $(sort $(wildcard rtl/ant_*.sv)) \
                       rtl/mca_sram_sp1024x64.sv rtl/mca_sram_tp256x32.sv \
                       rtl/mca_clock_gate.sv rtl/mca_sync.sv rtl/mca_reset_sync.sv
mca_antenna_SDC     ?= constraints/mca_antenna.func.sdc
mca_antenna_UTILIZATION ?= 52
# Core outline frozen with the RTL, width and height in um: 3,242 sites and 317 rows.
mca_antenna_CORE_SIZE   ?= 1556.16 1198.26

# CONTENT STAMPS
# A stamp holds the digests of a stage's inputs and its settings. It is rewritten only
# when these change, so a stage runs again only for a change of content, not of date.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' $3; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# LEVEL RULES
# $1 is the level. Stages: synth, floorplan, pdn, place. A level names the folder of its
# scripts, and may name project defines and a settings file of its own. A database
# waits for the one before it but is redone only when its stamp changes.
define level_rules
$1_DIR       := $$($1_BUILD)
$1_LEFS      := $(CELL_LEF) $$(call macro_lefs,$$($1_MACROS))
$1_LIBS      := $(CELL_SLOW) $$(call macro_slow,$$($1_MACROS))
$1_FLOW_ENV   = FLOW_DESIGN=$1 FLOW_BUILD=$$(abspath $$($1_DIR)) FLOW_COMMON=flow/common \
                FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$$($1_LEFS)" FLOW_LIBS="$$($1_LIBS)" \
                FLOW_RC=$(RC_SETTING) FLOW_SDC=$$($1_SDC) FLOW_THREADS=$(THREADS) \
                FLOW_NETLIST=$$($1_DIR)/synth/netlist.v \
                FLOW_CORE_SIZE="$$($1_CORE_SIZE)" $$(if $$($1_SETTINGS),FLOW_SETTINGS=$$($1_SETTINGS))
$1_FLOW_INPUTS = flow/common/*.tcl $$($1_SDC) $(PERIOD_DEFINITION) $(TECH_LEF) $$($1_LEFS) $$($1_LIBS) $(RC_SETTING) $$($1_SETTINGS)
$1_FLOW_SETTINGS = "$(PNR_VERSION)" $(THREADS) "$$($1_CORE_SIZE)"

synth-$1: $$($1_DIR)/synth/netlist.v
floorplan-$1: $$($1_DIR)/floorplan.odb
pdn-$1: $$($1_DIR)/pdn.odb
place-$1: $$($1_DIR)/place.odb
.PHONY: synth-$1 floorplan-$1 pdn-$1 place-$1

$$($1_DIR)/synth.stamp: FORCE
	$$(call stamp,$$@,$$($1_SOURCES) $$($1_SDC) $(PERIOD_DEFINITION) $(SYNTH_SCRIPT) $(TECH_LEF) $$($1_LEFS) $$($1_LIBS),\
	  "$(SYNTH_VERSION)" $(THREADS) $(SYNTH_DONT_USE) $$($1_BLACKBOX) $$($1_DEFINES))

$$($1_DIR)/synth/netlist.v: $$($1_DIR)/synth.stamp
	@mkdir -p $$(@D)
	printf '%s\n' $$(abspath $$($1_SOURCES)) > $$(@D)/sources.f
	SYNTH_TOP=$1 SYNTH_SOURCES=$$(@D)/sources.f SYNTH_SDC=$$($1_SDC) SYNTH_OUT=$$(@D) \
	SYNTH_LIBS="$$($1_LIBS)" SYNTH_LEFS="$(TECH_LEF) $$($1_LEFS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$$($1_BLACKBOX)" SYNTH_DEFINES="$$($1_DEFINES)" \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	awk '$$$$3 ~ /^sg13g2_/ && $$$$3 !~ /^sg13g2_(buf|tie|fill|decap|antenna)/ { logic += $$$$1 } \
	     END { print "logic cells without buffers and ties:", logic }' $$(@D)/cells.rpt | tee $$(@D)/count.rpt

$$($1_DIR)/floorplan.stamp: FORCE $$($1_DIR)/synth/netlist.v
	$$(call stamp,$$@,$$($1_DIR)/synth/netlist.v $$($1_FLOW_DIR)/floorplan.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/floorplan.odb: $$($1_DIR)/floorplan.stamp | $$($1_DIR)/synth/netlist.v
	$$(call run_stage,$1,floorplan)

$$($1_DIR)/pdn.stamp: FORCE $$($1_DIR)/floorplan.odb
	$$(call stamp,$$@,$$($1_DIR)/floorplan.odb $$($1_FLOW_DIR)/pdn.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/pdn.odb: $$($1_DIR)/pdn.stamp | $$($1_DIR)/floorplan.odb
	$$(call run_stage,$1,pdn)

$$($1_DIR)/place.stamp: FORCE $$($1_DIR)/pdn.odb
	$$(call stamp,$$@,$$($1_DIR)/pdn.odb $$($1_FLOW_DIR)/place.tcl $$($1_FLOW_INPUTS),$$($1_FLOW_SETTINGS))
$$($1_DIR)/place.odb: $$($1_DIR)/place.stamp | $$($1_DIR)/pdn.odb
	$$(call run_stage,$1,place)
endef

# A stage runs in the router, then fails on any constraint that matched nothing.
define run_stage
	@mkdir -p $($1_DIR)
	$($1_FLOW_ENV) $(PNR_RUN) $($1_FLOW_DIR)/$2.tcl > $($1_DIR)/$2.log 2>&1 \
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
# Clock tree, routing and GDS of the partition. These stages time the slow, typical and
# fast corners together, so their Liberty files are read per corner and not by the
# common setup.
BACKEND_THREADS := 8
backend_libs = $(PLATFORM)/lib/sg13g2_stdcell_$1.lib $(foreach m,$(mca_antenna_MACROS),$(call view,lib/$m_$2.lib))
mca_antenna_SLOW_LIBS := $(call backend_libs,slow_1p08V_125C,slow_1p08V_125C)
mca_antenna_TYP_LIBS  := $(call backend_libs,typ_1p20V_25C,typ_1p20V_25C)
mca_antenna_FAST_LIBS := $(call backend_libs,fast_1p32V_m40C,fast_1p32V_m55C)
mca_antenna_BACKEND_ENV = $(mca_antenna_FLOW_ENV) FLOW_LIBS= FLOW_THREADS=$(BACKEND_THREADS) \
                          FLOW_SLOW_LIBS="$(mca_antenna_SLOW_LIBS)" FLOW_TYP_LIBS="$(mca_antenna_TYP_LIBS)" \
                          FLOW_FAST_LIBS="$(mca_antenna_FAST_LIBS)"
mca_antenna_BACKEND_INPUTS = flow/mca_antenna/timing.tcl flow/mca_antenna/route_checks.tcl $(mca_antenna_FLOW_INPUTS) \
                             $(mca_antenna_SLOW_LIBS) $(mca_antenna_TYP_LIBS) $(mca_antenna_FAST_LIBS)
mca_antenna_BACKEND_SETTINGS = "$(PNR_VERSION)" $(BACKEND_THREADS)

# $1 is the stage, $2 the database it starts from and $3 the database it saves.
define backend_stage
$(mca_antenna_DIR)/$1.stamp: FORCE $(mca_antenna_DIR)/$2.odb
	$$(call stamp,$$@,$(mca_antenna_DIR)/$2.odb flow/mca_antenna/$1.tcl $$(mca_antenna_BACKEND_INPUTS),$$(mca_antenna_BACKEND_SETTINGS))
$(mca_antenna_DIR)/$3.odb: $(mca_antenna_DIR)/$1.stamp | $(mca_antenna_DIR)/$2.odb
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
$(eval $(call backend_stage,route,cts,route))
$(eval $(call backend_stage,eco,route,final))

# The routed stages write each corner's extracted parasitics after their database.
$(foreach c,slow typ fast,$(mca_antenna_DIR)/route_$c.spef): $(mca_antenna_DIR)/route.odb
$(foreach c,slow typ fast,$(mca_antenna_DIR)/final_$c.spef): $(mca_antenna_DIR)/final.odb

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
$(mca_antenna_DIR)/abstract.stamp: $(mca_antenna_ABSTRACT_FROM) $(mca_antenna_ABSTRACT_SPEFS)

# OWN CHECKS
# Checks that sign-off leaves to the project. CHECK_STAGE names the netlists and
# layouts checked at both levels, place until they are routed and final after.
# CHECK_TOP names the top whose netlist and layout they read. Another top than mca_top
# keeps its results in folders of its own, below mca_top's.
include tools/checks.mk

CHECK_TOP   ?= mca_top
ifeq ($(filter $(CHECK_TOP),$(TOP_LEVELS)),)
$(error CHECK_TOP=$(CHECK_TOP) is none of the top levels: $(TOP_LEVELS))
endif
CHECK_STAGE ?= place
top_folder   = $(if $(filter mca_top,$1),,/$1)
CHECK_DIR   := build/checks$(call top_folder,$(CHECK_TOP))
FLAT_DIR    := build/flat$(call top_folder,$(CHECK_TOP))
CHECK_TOP_DIR   = $($(CHECK_TOP)_DIR)
CHECK_NETLISTS  = $(mca_antenna_DIR)/$(CHECK_STAGE).v $(CHECK_TOP_DIR)/$(CHECK_STAGE).v
CHECK_MACROS    = $(mca_antenna_MACROS) $($(CHECK_TOP)_MACROS)
SCAN_PERIOD_NS := 40.0

# A check makes the views it reads unless BUILD_INPUTS is empty. Set so, it reads
# another build folder as it stands and writes nothing there.
BUILD_INPUTS ?= yes
built = $(if $(BUILD_INPUTS),$1)

# The scan testbench and the block views wrapper instantiate mca_top. Another top gets
# a copy with its own module name, $1 the source and $2 the copy.
top_module = $(if $(filter mca_top,$(CHECK_TOP)),$1,$2)
rename_top = $(if $(filter-out mca_top,$(CHECK_TOP)),sed 's/^\( *\)mca_top \([a-z_]*\) \(.\)$$/\1$(CHECK_TOP) \2 \3/' $1 > $2; \
	test $$(grep -c '^ *$(CHECK_TOP) [a-z_]* .$$' $2) -eq 1 || { echo "$1: no single instance of mca_top to rename"; exit 1; };)

# The hand-over margin check follows CHECK_TOP unless HANDOVER_TOP is given.
HANDOVER_TOP ?= $(CHECK_TOP)

# A check fails on an input that is missing, never passes over it.
require_files = for file in $1; do test -s $$file || { echo "$2: $$file is missing"; exit 1; }; done

# FLAT TIMING
# Both levels linked as one hierarchy, per mode and corner, one corner a session.
FLAT_MODES   := func scan_shift
FLAT_CORNERS := slow fast
CHECK_CELL_slow  := slow_1p08V_125C
CHECK_CELL_fast  := fast_1p32V_m40C
CHECK_MACRO_slow := slow_1p08V_125C
CHECK_MACRO_fast := fast_1p32V_m55C
flat_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_$1).lib \
            $(foreach m,$(CHECK_MACROS),$(call view,lib/$m_$(CHECK_MACRO_$1).lib))

# Parasitics are estimated from each level's placement until the back end delivers
# extracted ones, a SPEF a level and corner.
ifeq ($(CHECK_STAGE),place)
FLAT_PARASITICS := estimated from placement
flat_spef = $(FLAT_DIR)/estimate/$1.spef
else
FLAT_PARASITICS := extracted
flat_spef = $($1_DIR)/$(CHECK_STAGE)_$2.spef
endif
# Another folder may give the partition's parasitics, as mca_antenna_<corner>.spef.
FLAT_PARTITION_SPEF_DIR ?=
flat_partition_spef = $(if $(FLAT_PARTITION_SPEF_DIR),$(FLAT_PARTITION_SPEF_DIR)/mca_antenna_$1.spef,$(call flat_spef,mca_antenna,$1))
FLAT_BUDGETS        ?= $(mca_antenna_SDC)
FLAT_SDC_func       ?= constraints/mca_top.func.sdc
FLAT_SDC_scan_shift ?= constraints/mca_top.scan_shift.sdc
# Another period of clk for every session, empty for its definition.
FLAT_PERIOD_NS      ?=

# The edges sessions time the top's west and east ports against the neighbours' clock,
# with the latency that the specification derives for each corner.
FLAT_SDC_edges       ?= constraints/mca_top.func.sdc
NEIGHBOUR_LATENCY_slow := 5.1
NEIGHBOUR_LATENCY_fast := 2.05

define flat_estimate
	@mkdir -p $(FLAT_DIR)/estimate
	@$(call require_files,$($1_DIR)/place.odb,flat timing)
	$($1_FLOW_ENV) ESTIMATE_STAGE=place ESTIMATE_SPEF=$(FLAT_DIR)/estimate/$1.spef \
	  $(CHECK_TIMER) flow/checks/estimate_spef.tcl > $(FLAT_DIR)/estimate/$1.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/estimate/$1.log; exit 1; }

endef

# $1 is the mode, $2 the corner and $3 the output folder.
define flat_session
	@$(call require_files,$(CHECK_NETLISTS) $(call flat_spef,$(CHECK_TOP),$2) $(call flat_partition_spef,$2) $(FLAT_SDC_$1),flat timing)
	FLAT_THREADS=$(THREADS) FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_LIBS="$(call flat_libs,$2)" FLAT_TOP=$(CHECK_TOP) \
	FLAT_PARTITION_NETLIST=$(mca_antenna_DIR)/$(CHECK_STAGE).v FLAT_TOP_NETLIST=$(CHECK_TOP_DIR)/$(CHECK_STAGE).v \
	FLAT_SDC=$(FLAT_SDC_$1) FLAT_TOP_SPEF=$(call flat_spef,$(CHECK_TOP),$2) \
	$(if $(filter edges,$1),FLAT_NEIGHBOUR_NS=$(NEIGHBOUR_LATENCY_$2)) $(if $(FLAT_PERIOD_NS),FLAT_PERIOD_NS=$(FLAT_PERIOD_NS)) \
	FLAT_PARTITION_SPEF=$(call flat_partition_spef,$2) FLAT_REPORT=$3/$1_$2.rpt \
	  $(CHECK_TIMER) flow/checks/flat_timing.tcl > $3/$1_$2.log 2>&1 \
	  || { tail -20 $3/$1_$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $3/$1_$2.log; then echo "flat timing: a constraint matches nothing"; exit 1; fi

endef

# $1 is the output folder.
define flat_timing
	@rm -rf $1
	@mkdir -p $1
	$(if $(filter place,$(CHECK_STAGE)),$(foreach level,mca_antenna $(CHECK_TOP),$(call flat_estimate,$(level))))
	$(foreach mode,$(FLAT_MODES) edges,$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$1)))
	python3 flow/checks/flat_report.py --budgets $(FLAT_BUDGETS) --reports $1 \
	  --parasitics "$(FLAT_PARASITICS)" --rst $1/flat_timing.rst --csv $1/flat_timing.csv \
	  --neighbour "$(NEIGHBOUR_LATENCY_slow) ns at the slow corner and $(NEIGHBOUR_LATENCY_fast) ns at the fast corner" \
	  --period $(or $(FLAT_PERIOD_NS),$(CLK_PERIOD_NS))
endef

check-flat:
	$(call flat_timing,$(FLAT_DIR)/$(CHECK_STAGE))

# Functional constraints that take 9 ns of every period of clk must fail the partition
# ports at setup. Partition parasitics without the net of one control register must
# fail the unannotated drivers in every session, with that register's output in all
# four instances.
FLAT_CUT_NET    := u_capture.state[0]
FLAT_CUT_DRIVER := u_capture.state\[0\]$$_DFF_PN0_/Q
check-flat-fault:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory check-flat FLAT_SDC_func=tests/cases/flat_timing/tight.func.sdc \
	  FLAT_DIR=$(CHECK_DIR)/flat_fault > $(CHECK_DIR)/flat_fault.log 2>&1; then \
	  echo "flat timing passed the tight constraints of tests/cases/flat_timing"; exit 1; fi
	@grep -q '^FAIL port setup func slow' $(CHECK_DIR)/flat_fault.log \
	  || { echo "flat timing failed, but not on the partition ports:"; tail -20 $(CHECK_DIR)/flat_fault.log; exit 1; }
	@grep -c '^FAIL port setup' $(CHECK_DIR)/flat_fault.log | sed 's/$$/ port setup rows fail under the tight constraints: caught/'
	@rm -rf $(CHECK_DIR)/flat_cut_spef
	@mkdir -p $(CHECK_DIR)/flat_cut_spef
	@$(foreach corner,$(FLAT_CORNERS),$(call require_files,$(call flat_spef,mca_antenna,$(corner)),flat timing fault); \
	  python3 tests/cases/flat_timing/cut_net.py $(call flat_spef,mca_antenna,$(corner)) '$(FLAT_CUT_NET)' \
	  $(CHECK_DIR)/flat_cut_spef/mca_antenna_$(corner).spef;)
	@if $(MAKE) --no-print-directory check-flat FLAT_PARTITION_SPEF_DIR=$(CHECK_DIR)/flat_cut_spef \
	  FLAT_DIR=$(CHECK_DIR)/flat_cut > $(CHECK_DIR)/flat_cut.log 2>&1; then \
	  echo "flat timing passed partition parasitics without the net $(FLAT_CUT_NET)"; exit 1; fi
	@test "$$(grep -c '^FAIL unannotated drivers ' $(CHECK_DIR)/flat_cut.log)" -eq 6 \
	  || { echo "flat timing failed, but not on the unannotated drivers of every session:"; tail -20 $(CHECK_DIR)/flat_cut.log; exit 1; }
	@for session in $(CHECK_DIR)/flat_cut/$(CHECK_STAGE)/*.rpt; do \
	  for partition in u_ant0 u_ant1 u_ant2 u_ant3; do \
	    grep -qxF "driver $$partition/"'$(FLAT_CUT_DRIVER) none missing' $$session \
	    || { echo "$$session does not give $$partition/"'$(FLAT_CUT_DRIVER)'" as missing"; exit 1; }; \
	  done; \
	done
	@grep '^FAIL unannotated drivers ' $(CHECK_DIR)/flat_cut.log
	@echo "partition parasitics without $(FLAT_CUT_NET): caught"

.PHONY: check-flat check-flat-fault

# BLOCK VIEWS
# The block timed by its own Liberty views in a wrapper whose west and east neighbours
# are registers, one corner a session, against the edge figures of the flat run of the
# final layout. Each edge's worst setup and hold must lie within the tolerance of the
# flat figure, for the reasons that the own checks' notes give.
VIEWS_CHECK_DIR  ?= $(CHECK_DIR)/block_views
# The views leave out the driving cell that the flat run puts on clk, and they interpolate
# in their tables. Together these moved an edge by up to 0.085 ns on the 1.0 layout.
VIEWS_TOLERANCE  := 0.1
BLOCK_VIEWS      ?= $($(CHECK_TOP)_VIEW_DIR)
VIEWS_FLAT_TABLE ?= $(FLAT_DIR)/final/flat_timing.csv
VIEWS_PERIOD_NS  ?=
VIEWS_WRAPPER     = $(call top_module,flow/checks/block_views_wrapper.v,$(VIEWS_CHECK_DIR)/wrapper.v)

# $1 is the folder of the views, $2 the corner and $3 the output folder.
define views_session
	VIEWS_THREADS=$(THREADS) VIEWS_CORNER=$2 VIEWS_NEIGHBOUR_NS=$(NEIGHBOUR_LATENCY_$2) \
	$(if $(VIEWS_PERIOD_NS),VIEWS_PERIOD_NS=$(VIEWS_PERIOD_NS)) \
	VIEWS_LIBS="$(PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_$2).lib $1/$(CHECK_TOP)_$2.lib" \
	VIEWS_WRAPPER=$(VIEWS_WRAPPER) VIEWS_SDC=flow/checks/block_views.sdc VIEWS_REPORT=$3/$2.rpt \
	  $(CHECK_TIMER) flow/checks/block_views.tcl > $3/$2.log 2>&1 || { tail -20 $3/$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $3/$2.log; then echo "block views: a constraint matches nothing"; exit 1; fi

endef

check-block-views: $(if $(filter $($(CHECK_TOP)_VIEW_DIR),$(BLOCK_VIEWS)),$(call built,views-$(CHECK_TOP)))
	@$(call require_files,$(foreach c,$(FLAT_CORNERS),$(BLOCK_VIEWS)/$(CHECK_TOP)_$c.lib) $(VIEWS_FLAT_TABLE),block views)
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call rename_top,flow/checks/block_views_wrapper.v,$(VIEWS_CHECK_DIR)/wrapper.v)
	$(foreach corner,$(FLAT_CORNERS),$(call views_session,$(BLOCK_VIEWS),$(corner),$(VIEWS_CHECK_DIR)))
	python3 flow/checks/block_views.py --reports $(VIEWS_CHECK_DIR) --flat $(VIEWS_FLAT_TABLE) \
	  --tolerance $(VIEWS_TOLERANCE) --period $(or $(VIEWS_PERIOD_NS),$(CLK_PERIOD_NS)) \
	  --table $(VIEWS_CHECK_DIR)/block_views.rpt

# The same views at the slower grade, against a flat run at its period, for example
# make check-flat CHECK_STAGE=final FLAT_PERIOD_NS=$(SLOWER_GRADE_PERIOD_NS) FLAT_DIR=$(FLAT_DIR)/$(SLOWER_GRADE).
VIEWS_SLOWER_FLAT_TABLE ?= $(FLAT_DIR)/$(SLOWER_GRADE)/final/flat_timing.csv
VIEWS_SLOWER_CHECK_DIR  ?= $(CHECK_DIR)/block_views_$(SLOWER_GRADE)
check-block-views-slower-grade:
	@$(MAKE) --no-print-directory check-block-views VIEWS_PERIOD_NS=$(SLOWER_GRADE_PERIOD_NS) \
	  VIEWS_FLAT_TABLE=$(VIEWS_SLOWER_FLAT_TABLE) VIEWS_CHECK_DIR=$(VIEWS_SLOWER_CHECK_DIR)

# The flat run at the slower grade's period first, then the views against it, as make
# signoff runs them.
check-slower-grade:
	@$(MAKE) --no-print-directory check-flat CHECK_STAGE=final FLAT_PERIOD_NS=$(SLOWER_GRADE_PERIOD_NS) \
	  FLAT_DIR=$(FLAT_DIR)/$(SLOWER_GRADE)
	@$(MAKE) --no-print-directory check-block-views-slower-grade

# The slow view with the setup arc of res_ready raised by 1 ns must fail the east edge
# at setup, slow corner, and nothing else.
VIEWS_FAULT_DIR := $(CHECK_DIR)/block_views_fault
check-block-views-fault: $(call built,views-$(CHECK_TOP))
	@rm -rf $(VIEWS_FAULT_DIR)
	@mkdir -p $(VIEWS_FAULT_DIR)/views
	cp $($(CHECK_TOP)_VIEW_DIR)/$(CHECK_TOP)_fast.lib $(VIEWS_FAULT_DIR)/views/
	python3 tests/cases/block_views/raise_arc.py $($(CHECK_TOP)_VIEW_DIR)/$(CHECK_TOP)_slow.lib $(VIEWS_FAULT_DIR)/views/$(CHECK_TOP)_slow.lib \
	  --pin res_ready --timing-type setup_rising --by 1.0
	@if $(MAKE) --no-print-directory check-block-views BLOCK_VIEWS=$(VIEWS_FAULT_DIR)/views \
	  VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR)/check > $(VIEWS_FAULT_DIR)/check.log 2>&1; then \
	  echo "the block views check passed a raised setup arc of res_ready"; exit 1; fi
	@grep -q '^FAIL east setup slow: ' $(VIEWS_FAULT_DIR)/check.log && test $$(grep -c '^FAIL' $(VIEWS_FAULT_DIR)/check.log) -eq 1 \
	  || { echo "the block views check failed, but not on the east edge's setup alone:"; tail -20 $(VIEWS_FAULT_DIR)/check.log; exit 1; }
	@grep '^FAIL' $(VIEWS_FAULT_DIR)/check.log
	@echo "the raised arc was caught on the east edge"

.PHONY: check-block-views check-block-views-slower-grade check-slower-grade check-block-views-fault

# FLOORPLAN AND VIEW ARCS OF ANOTHER TOP
# check-floorplan and check-view-arcs-fault read mca_top. Each other top has both as
# targets of its own, on its own placement with its own settings and on its own views,
# with the same bad inputs.
define other_top_checks
$1_CHECK_DIR := build/checks$$(call top_folder,$1)
$1_FLOORPLAN_CHECK = $$(if $$($1_SETTINGS),FLOW_SETTINGS=$$($1_SETTINGS)) $$(call check_level,$1,place,$$($1_DIR)/place.odb,$$1)

check-floorplan-$1: $$(call built,place-$1)
	@$$(call require_files,$$($1_DIR)/place.odb,floorplan check)
	@mkdir -p $$($1_CHECK_DIR)/floorplan
	@status=0; $$(call $1_FLOORPLAN_CHECK,) > $$($1_CHECK_DIR)/floorplan/check_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|fill) |passed,|rror' $$($1_CHECK_DIR)/floorplan/check_top.log; \
	exit $$$$status

check-floorplan-fault-$1: $$(call built,place-$1)
	@$$(call require_files,$$($1_DIR)/place.odb,floorplan check)
	@mkdir -p $$($1_CHECK_DIR)/floorplan
	@if $$(call $1_FLOORPLAN_CHECK,$$(CHECK_FAULT_CASE)) > $$($1_CHECK_DIR)/floorplan/check_fault.log 2>&1; then \
	  echo "the check passed the spoiled floorplan of $$(CHECK_FAULT_CASE)"; exit 1; fi
	@grep -q '^FAIL $1:orientation/u_ant2 ' $$($1_CHECK_DIR)/floorplan/check_fault.log \
	  && grep -q '^FAIL $1:channel/u_ant3 ' $$($1_CHECK_DIR)/floorplan/check_fault.log \
	  && grep -q '^FAIL $1:scan_spares ' $$($1_CHECK_DIR)/floorplan/check_fault.log \
	  || { echo "the check failed, but not on the spoiled items:"; grep -E '^FAIL|rror' $$($1_CHECK_DIR)/floorplan/check_fault.log; exit 1; }
	@grep -E '^FAIL' $$($1_CHECK_DIR)/floorplan/check_fault.log
	@echo "the spoiled floorplan was caught"

check-view-arcs-fault-$1: $$(call built,views-$1)
	@rm -rf $$($1_CHECK_DIR)/view_arcs_fault
	@mkdir -p $$($1_CHECK_DIR)/view_arcs_fault
	cp $$($1_VIEW_DIR)/$1_slow.lib $$($1_VIEW_DIR)/$1_typ.lib $$($1_CHECK_DIR)/view_arcs_fault/
	cp $$($1_VIEW_DIR)/$1_slow.lib $$($1_CHECK_DIR)/view_arcs_fault/$1_fast.lib
	@if python3 flow/mca_top/view_arcs.py --design $1 --views $$($1_CHECK_DIR)/view_arcs_fault \
	  --report $$($1_CHECK_DIR)/view_arcs_fault/arcs.rpt > $$($1_CHECK_DIR)/view_arcs_fault/arcs.log 2>&1; then \
	  echo "the view arcs passed a fast view with the slow delays"; exit 1; fi
	@grep -q '^FAIL clock tree, latest sink: ' $$($1_CHECK_DIR)/view_arcs_fault/arcs.log \
	  && grep -q '^FAIL res_valid clock-to-output, late: ' $$($1_CHECK_DIR)/view_arcs_fault/arcs.log \
	  || { echo "the view arcs failed, but not on the corner order:"; cat $$($1_CHECK_DIR)/view_arcs_fault/arcs.log; exit 1; }
	@grep '^FAIL' $$($1_CHECK_DIR)/view_arcs_fault/arcs.log
	@echo "the fast view with the slow delays was caught"

.PHONY: check-floorplan-$1 check-floorplan-fault-$1 check-view-arcs-fault-$1
endef
$(foreach top,$(filter-out mca_top,$(TOP_LEVELS)),$(eval $(call other_top_checks,$(top))))

# PARTITION PORT SLACK
# The routed partition alone against a constraint set of its own, one corner a session:
# the standalone side of the rebudget.
PORT_DIR  := $(CHECK_DIR)/port_slack
PORT_SDCS ?= $(mca_antenna_SDC)

port-slack:
	@$(call require_files,$(mca_antenna_DIR)/final.v $(PORT_SDCS),port slack)
	@mkdir -p $(PORT_DIR)
	$(foreach sdc,$(PORT_SDCS),$(foreach corner,$(FLAT_CORNERS),\
	  PORT_THREADS=$(THREADS) PORT_CORNER=$(corner) PORT_LIBS="$(call corner_libs,$(corner))" \
	  PORT_NETLIST=$(mca_antenna_DIR)/final.v PORT_SDC=$(sdc) PORT_SPEF=$(mca_antenna_DIR)/final_$(corner).spef \
	  PORT_REPORT=$(PORT_DIR)/$(subst /,_,$(basename $(sdc)))_$(corner).rpt \
	  $(CHECK_TIMER) flow/checks/port_slack.tcl > $(PORT_DIR)/$(subst /,_,$(basename $(sdc)))_$(corner).log 2>&1 \
	  || { tail -20 $(PORT_DIR)/$(subst /,_,$(basename $(sdc)))_$(corner).log; exit 1; };))

.PHONY: port-slack

include flow/checks/grade.mk

# CLOCK SLEW
# Only a constraint set with set_max_transition -clock_path gives a limit. The slew is
# then read at every clock pin of the flat design in each session.
SLEW_DIR := $(CHECK_DIR)/clock_slew
SLEW_SDCS_func       ?= constraints/mca_top.func.sdc constraints/mca_antenna.func.sdc
SLEW_SDCS_scan_shift ?= constraints/mca_top.scan_shift.sdc constraints/mca_antenna.scan_shift.sdc

define slew_session
	FLAT_THREADS=$(THREADS) FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_LIBS="$(call flat_libs,$2)" FLAT_TOP=$(CHECK_TOP) \
	FLAT_PARTITION_NETLIST=$(mca_antenna_DIR)/$(CHECK_STAGE).v FLAT_TOP_NETLIST=$(CHECK_TOP_DIR)/$(CHECK_STAGE).v \
	FLAT_SDC=$(FLAT_SDC_$1) FLAT_TOP_SPEF=$(call flat_spef,$(CHECK_TOP),$2) \
	FLAT_PARTITION_SPEF=$(call flat_spef,mca_antenna,$2) SLEW_SDCS="$(SLEW_SDCS_$1)" \
	SLEW_REPORT=$(SLEW_DIR)/$1_$2.rpt $(CHECK_TIMER) flow/checks/clock_slew.tcl > $(SLEW_DIR)/$1_$2.log 2>&1 \
	  || { tail -20 $(SLEW_DIR)/$1_$2.log; exit 1; }

endef

define slew_limit
	SLEW_SDCS="$(SLEW_SDCS_$1)" SLEW_LIMIT_ONLY=1 SLEW_REPORT=$(SLEW_DIR)/limit_$1.rpt \
	  $(CHECK_TIMER) flow/checks/clock_slew.tcl > $(SLEW_DIR)/limit_$1.log 2>&1 \
	  || { tail -20 $(SLEW_DIR)/limit_$1.log; exit 1; }

endef

check-clock-slew:
	@rm -rf $(SLEW_DIR)
	@mkdir -p $(SLEW_DIR)
	@$(foreach mode,$(FLAT_MODES),$(call slew_limit,$(mode)))
	@if grep -qv -e '^limit none' -e '^end' $(SLEW_DIR)/limit_*.rpt; then \
	  $(MAKE) --no-print-directory clock-slew-sessions; \
	else \
	  echo "no constraint set sets set_max_transition -clock_path: the clock slew check has nothing to check"; fi

clock-slew-sessions:
	@$(call require_files,$(CHECK_NETLISTS),clock slew)
	$(if $(filter place,$(CHECK_STAGE)),$(foreach level,mca_antenna $(CHECK_TOP),$(call flat_estimate,$(level))))
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call slew_session,$(mode),$(corner))))
	@status=0; \
	for report in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(SLEW_DIR)/$(mode)_$(corner).rpt)); do \
	  tail -1 $$report | grep -qx end || { echo "FAIL $$report is cut short"; status=1; continue; }; \
	  grep -qx 'limit none' $$report && { echo "$$report: no limit in this mode"; continue; }; \
	  grep -q '^tree built' $$report || { echo "FAIL $$report: no clock tree"; status=1; }; \
	  grep -H '^over ' $$report | head -5; \
	  grep -q '^checked [1-9][0-9]* over 0$$' $$report || { echo "FAIL $$report: $$(grep -E '^(limit|checked)' $$report | tr '\n' ' ')"; status=1; }; \
	done; \
	exit $$status

# A clock slew limit of 0.01 ns, which no clock pin meets, must fail every session.
check-clock-slew-fault:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory check-clock-slew SLEW_DIR=$(CHECK_DIR)/clock_slew_fault \
	  FLAT_SDC_func=tests/cases/clock_slew/tight.func.sdc \
	  SLEW_SDCS_func="tests/cases/clock_slew/tight.func.sdc constraints/mca_antenna.func.sdc" \
	  > $(CHECK_DIR)/clock_slew_fault.log 2>&1; then \
	  echo "the clock slew check passed the limit of tests/cases/clock_slew"; exit 1; fi
	@grep -E '^FAIL .*func_(slow|fast).rpt: limit 0.01 checked [0-9]+ over [1-9]' $(CHECK_DIR)/clock_slew_fault.log \
	  || { echo "the clock slew check failed, but not on the tight limit:"; tail -20 $(CHECK_DIR)/clock_slew_fault.log; exit 1; }
	@echo "the tight clock slew limit was caught"

.PHONY: check-clock-slew clock-slew-sessions check-clock-slew-fault

# SCAN SHIFT
# Every chain is walked in the netlists for its length, then shifted in the simulator
# at the shift period of the constraints.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_MODELS := +define+FUNCTIONAL \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(CHECK_MACROS),$(SRAM_VIEWS)/verilog/$m.v) \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# $1 is the folder, $2 the partition netlist simulated and $3 the lengths file.
scan_shift = mkdir -p $1; \
	$(call rename_top,tests/checks/scan_shift_tb.sv,$1/scan_shift_tb.sv) \
	printf '%s\n' $(SCAN_MODELS) $2 $(CHECK_TOP_DIR)/$(CHECK_STAGE).v \
	  $(call top_module,tests/checks/scan_shift_tb.sv,$1/scan_shift_tb.sv) > $1/files.f; \
	period=$$(awk '$$1 == "create_clock" && / -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	  constraints/mca_top.scan_shift.sdc); \
	ring=$$(awk '$$1 == "create_clock" && / -name ring_clk / { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	  constraints/mca_top.scan_shift.sdc); \
	test -n "$$period" && test "$$period" = "$$ring" || { echo "scan shift: clk ($$period) and ring_clk ($$ring) shift periods differ"; exit 1; }; \
	$(CHECK_SIM_GATES) scan_shift_tb -f $1/files.f +period_ns=$$period \
	  $$(awk '{ printf "+length%d=%d ", $$1, $$2 }' $3) > $1/sim.log 2>&1; \
	status=$$?; grep -E '^(shift clock|chain |ERROR)' $1/sim.log | head -30; \
	test $$status -eq 0 && grep -qx 'SCAN PASS' $1/sim.log || { echo "scan shift: the simulation failed, see $1/sim.log"; exit 1; }; \
	grep -q '^shift clock period $(SCAN_PERIOD_NS) ns' $1/sim.log || { echo "scan shift: not shifted at $(SCAN_PERIOD_NS) ns"; exit 1; }; \
	echo "scan shift: every chain passed at $$period ns"

check-scan:
	@$(call require_files,$(CHECK_NETLISTS) constraints/mca_top.scan_shift.sdc,scan shift)
	@mkdir -p $(SCAN_DIR)
	python3 flow/checks/scan_chains.py --top-netlist $(CHECK_TOP_DIR)/$(CHECK_STAGE).v --top $(CHECK_TOP) \
	  --partition-netlist $(mca_antenna_DIR)/$(CHECK_STAGE).v --out $(SCAN_DIR)/lengths.txt
	@$(call scan_shift,$(SCAN_DIR),$(mca_antenna_DIR)/$(CHECK_STAGE).v,$(SCAN_DIR)/lengths.txt)

# A partition netlist with one link of its first chain cut must fail chains 0, 2, 4
# and 6, whose lengths come from the intact netlists.
check-scan-fault: check-scan
	@mkdir -p $(CHECK_DIR)/scan_fault
	python3 tests/cases/scan_cut/cut_link.py $(mca_antenna_DIR)/$(CHECK_STAGE).v $(CHECK_DIR)/scan_fault/mca_antenna.v
	@if ( $(call scan_shift,$(CHECK_DIR)/scan_fault,$(CHECK_DIR)/scan_fault/mca_antenna.v,$(SCAN_DIR)/lengths.txt) ) \
	  > $(CHECK_DIR)/scan_fault.log 2>&1; then echo "the scan shift check passed a cut chain"; exit 1; fi
	@grep -E '^chain [0-9]+: .* [1-9][0-9]* mismatches' $(CHECK_DIR)/scan_fault/sim.log | awk '{ print $$2 }' | tr -d : | sort -n | tr '\n' ' ' \
	  | grep -qx '0 2 4 6 ' || { echo "the scan shift check failed other chains than 0, 2, 4 and 6:"; grep '^chain' $(CHECK_DIR)/scan_fault/sim.log; exit 1; }
	@echo "the cut link was caught on chains 0, 2, 4 and 6"

.PHONY: check-scan check-scan-fault

# RESET STATE AND MASK LOOP
# The RTL in four states, with the testbench's file list. CHECK_DEFINES picks the top
# from CHECK_TOP: empty for mca_top, +define+MCA_TOP_C24 for the 24-cell derivative.
RTL_DIR       := $(CHECK_DIR)/rtl
CHECK_DEFINES ?= $(foreach define,$($(CHECK_TOP)_DEFINES),+define+$(define))

# The main reset is released first, after its minimum length, and then last, after the
# ring side has run. $1 is the log, $2 the further sources and options.
reset_state_run = $(CHECK_SIM_RTL) reset_state_tb -f tb/mca_tb.f $(CHECK_DEFINES) $2 tests/checks/reset_state_tb.sv > $1 2>&1

check-reset-state:
	@mkdir -p $(RTL_DIR)
	$(call reset_state_run,$(RTL_DIR)/reset_state.log,) || { tail -20 $(RTL_DIR)/reset_state.log; exit 1; }
	@grep -qx 'RESET STATE PASS' $(RTL_DIR)/reset_state.log || { tail -20 $(RTL_DIR)/reset_state.log; exit 1; }
	$(call reset_state_run,$(RTL_DIR)/reset_state_main_last.log,+main_last) \
	  || { tail -20 $(RTL_DIR)/reset_state_main_last.log; exit 1; }
	@grep -qx 'RESET STATE PASS' $(RTL_DIR)/reset_state_main_last.log \
	  || { tail -20 $(RTL_DIR)/reset_state_main_last.log; exit 1; }
	@grep -H -E 'values checked|first status load' $(RTL_DIR)/reset_state.log $(RTL_DIR)/reset_state_main_last.log

# The sinr case drives the block through the testbench, and a probe bound into the top
# times the loop of u_ant0.
check-mask-loop:
	@mkdir -p $(RTL_DIR)
	$(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) tests/checks/mask_loop_probe.sv +test=sinr +seed=1 \
	  +period_ns=$(CLK_PERIOD_NS) $(MASK_LOOP_OPTIONS) > $(RTL_DIR)/mask_loop$(MASK_LOOP_SUFFIX).log 2>&1 \
	  || { tail -20 $(RTL_DIR)/mask_loop$(MASK_LOOP_SUFFIX).log; exit 1; }
	@grep -qx 'MASK LOOP PASS' $(RTL_DIR)/mask_loop$(MASK_LOOP_SUFFIX).log \
	  || { tail -20 $(RTL_DIR)/mask_loop$(MASK_LOOP_SUFFIX).log; exit 1; }
	@grep '^mask loop' $(RTL_DIR)/mask_loop$(MASK_LOOP_SUFFIX).log

# WEAK-CELL BOUND
# The sinr case's weak cell against the bound of the specification's signal targets,
# read from the result words of the RTL. The contract misses it, and signoff/pending
# lists the miss.
check-weak-bound:
	@mkdir -p $(RTL_DIR)
	$(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f +test=sinr +seed=1 +period_ns=$(CLK_PERIOD_NS) +weak_bound \
	  > $(RTL_DIR)/weak_bound.log 2>&1 || { grep '^weak-cell bound' $(RTL_DIR)/weak_bound.log | tail -1; tail -3 $(RTL_DIR)/weak_bound.log; exit 1; }
	@grep -qx 'BENCH PASS' $(RTL_DIR)/weak_bound.log || { tail -5 $(RTL_DIR)/weak_bound.log; exit 1; }
	@grep '^weak-cell bound' $(RTL_DIR)/weak_bound.log | tail -1

# The command unit with the reset of busy left out must leave sts_busy unknown. top_cdc
# with status_request reset to 1 must let the ring side take the unknown status word while
# the main reset is still held.
RESET_STATE_STATUS := ^ERROR u_(cdc (status_set|symbols_load|symbols_value)|ring_node (status|symbols)) is [01]*x

check-reset-state-fault:
	@mkdir -p $(RTL_DIR)/fault
	python3 tests/cases/reset_fault/make_copy.py busy rtl/ant_ctrl.sv $(RTL_DIR)/fault/ant_ctrl.sv
	@if $(call reset_state_run,$(RTL_DIR)/reset_state_fault.log,$(RTL_DIR)/fault/ant_ctrl.sv +define+CHECK_RESET_FAULT); then \
	  echo "the reset check passed a register without reset"; exit 1; fi
	@grep -q '^ERROR u_ant0 sts is 0000x000' $(RTL_DIR)/reset_state_fault.log \
	  || { echo "the reset check failed, but not on sts_busy:"; tail -10 $(RTL_DIR)/reset_state_fault.log; exit 1; }
	@echo "the missing reset of busy was caught"
	python3 tests/cases/reset_fault/make_copy.py status_request rtl/top_cdc.sv $(RTL_DIR)/fault/top_cdc.sv
	@if $(call reset_state_run,$(RTL_DIR)/reset_state_fault_status.log,$(RTL_DIR)/fault/top_cdc.sv +define+CHECK_RESET_FAULT +main_last); then \
	  echo "the reset check passed a ring side that took an unknown status word"; exit 1; fi
	@grep -Eq '$(RESET_STATE_STATUS)' $(RTL_DIR)/reset_state_fault_status.log \
	  || { echo "the reset check failed, but not on the ring side's status signals:"; \
	       tail -10 $(RTL_DIR)/reset_state_fault_status.log; exit 1; }
	@echo "an unknown status word taken by the ring side was caught:" \
	  "$$(grep 'values checked' $(RTL_DIR)/reset_state_fault_status.log)"

# A limit of 5 cycles, one under the planned loop, must fail.
check-mask-loop-fault:
	@mkdir -p $(RTL_DIR)
	@if $(MAKE) --no-print-directory check-mask-loop MASK_LOOP_OPTIONS=+loop_most=5 MASK_LOOP_SUFFIX=_fault \
	  > $(RTL_DIR)/mask_loop_fault_make.log 2>&1; then echo "the mask loop check passed a limit of 5 cycles"; exit 1; fi
	@grep -q 'MASK LOOP FAIL: 6 cycles' $(RTL_DIR)/mask_loop_fault.log \
	  || { echo "the mask loop check failed, but not on the latency:"; tail -10 $(RTL_DIR)/mask_loop_fault_make.log; exit 1; }
	@echo "a loop over the limit was caught"

# The derivative's workload on its case with one slot invalid must print a symbol_cells
# figure of 23, below the goal of at least 24, while the bench itself passes.
SYMBOL_CELLS_DIR := $(RTL_DIR)/symbol_cells

check-symbol-cells-fault:
	@mkdir -p $(SYMBOL_CELLS_DIR)
	$(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(foreach define,$(mca_top_c24_DEFINES),+define+$(define)) \
	  +test=workload +case=workload23 +seed=1 +period_ns=$(CLK_PERIOD_NS) > $(SYMBOL_CELLS_DIR)/workload23.log 2>&1 \
	  || { tail -10 $(SYMBOL_CELLS_DIR)/workload23.log; exit 1; }
	@grep -qx 'BENCH PASS' $(SYMBOL_CELLS_DIR)/workload23.log \
	  || { echo "the workload failed on the case of 23 cells:"; tail -10 $(SYMBOL_CELLS_DIR)/workload23.log; exit 1; }
	@grep -qx 'FIGURE symbol_cells 23' $(SYMBOL_CELLS_DIR)/workload23.log \
	  || { echo "the workload did not measure symbols of 23 cells:"; grep -e '^FIGURE' -e '^case ' $(SYMBOL_CELLS_DIR)/workload23.log; exit 1; }
	@grep '^FIGURE' $(SYMBOL_CELLS_DIR)/workload23.log

.PHONY: check-reset-state check-mask-loop check-reset-state-fault check-mask-loop-fault check-symbol-cells-fault

# RESETS IN THE HAND-OVERS
# The testbench's reset runs with a probe bound into the top, which names the step of
# each clock-crossing hand-over that a reset meets. They run at today's clk period and
# at the slower grade's. Each run sweeps its own reset kind over both hand-overs and
# must meet every step of both, and the clean hand-overs must still give 14 and 11
# steps. The tally of the outcomes per step goes beside each log.
HANDOVER_DIR         := $(RTL_DIR)/handover
HANDOVER_PERIODS     := $(CLK_PERIOD_NS) $(SLOWER_GRADE_PERIOD_NS)
HANDOVER_RUNS        := main_reset ring_reset both_resets
HANDOVER_STEPS       := +handover_config_steps=14 +handover_status_steps=11
HANDOVER_main_reset  := +seed=7 +handover_main_config=1-14 +handover_main_status=1-11
HANDOVER_ring_reset  := +seed=11 +handover_ring_config=1-14 +handover_ring_status=1-11
HANDOVER_both_resets := +seed=13 +handover_both_config=1-14 +handover_both_status=1-11

# $1 is the run, $2 the clk period and $3 the log. A failed run does not stop the others, and
# a run passes only when the simulator also ends without error, since the RTL's assertions
# leave the bench's verdict alone.
handover_run = simulated=0; $(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) tests/checks/handover_probe.sv +test=$1 \
	  $(HANDOVER_$1) $(HANDOVER_STEPS) +period_ns=$2 > $3 2>&1 || simulated=$$?; \
	grep -E '^(ERROR )?handover (config|status)(, [a-z]+ resets: (steps [0-9]|required)|: | word: )' $3 | sed 's/^/$1 at $2 ns: /'; \
	python3 tests/checks/handover_tally.py $3 > $(3:.log=.tally) || status=1; \
	grep '^tally [a-z]* resets, status word: ' $(3:.log=.tally) | sed 's/^/$1 at $2 ns: /' || status=1; \
	if test $$simulated -eq 0 && grep -qx 'BENCH PASS' $3 && grep -qx 'HANDOVER PASS' $3; then echo "$1 at $2 ns: pass"; \
	else echo "$1 at $2 ns: FAIL"; grep -e '^ERROR' -e '^run ' $3 | head -12; status=1; fi

check-handover-resets:
	@mkdir -p $(HANDOVER_DIR)
	@status=0; \
	$(foreach period,$(HANDOVER_PERIODS),$(foreach run,$(HANDOVER_RUNS),\
	  $(call handover_run,$(run),$(period),$(HANDOVER_DIR)/$(run)_$(period).log);)) \
	echo "tallies of the outcomes per step: $(HANDOVER_DIR)/*.tally"; \
	exit $$status

# Step 1 of the configuration hand-over for double resets, which ring_reset does not
# sweep, must fail.
check-handover-resets-fault:
	@mkdir -p $(HANDOVER_DIR)
	@if $(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) tests/checks/handover_probe.sv +test=ring_reset +seed=11 \
	  +handover_both_config=1 +period_ns=$(firstword $(HANDOVER_PERIODS)) > $(HANDOVER_DIR)/fault.log 2>&1; then \
	  echo "the hand-over check passed a step that no reset meets"; exit 1; fi
	@grep -qx 'ERROR handover config, both resets: required steps 1, missed 1' $(HANDOVER_DIR)/fault.log \
	  && test $$(grep -c '^ERROR handover' $(HANDOVER_DIR)/fault.log) -eq 1 \
	  || { echo "the hand-over check failed, but not on step 1 alone:"; tail -10 $(HANDOVER_DIR)/fault.log; exit 1; }
	@echo "a step that no reset meets was caught"

# Release 1.3.1's top_cdc, whose main reset clears the status word, with today's assertion
# block must fail main_reset at today's period on that assertion alone, with at least one
# word cleared while the main reset is asserted.
STATUS_HOLD_DIR     := $(HANDOVER_DIR)/status_hold
STATUS_HOLD_MESSAGE := status word changed from [0-9a-f]{4} to [0-9a-f]{4} while the ring side could still take it

check-status-hold-fault:
	@mkdir -p $(STATUS_HOLD_DIR)
	@test $$(grep -c '^endmodule' rtl/base/top_cdc.sv) -eq 1 \
	  || { echo "rtl/base/top_cdc.sv: expected one endmodule"; exit 1; }
	{ sed '/^endmodule/,$$d' rtl/base/top_cdc.sv; sed -n '/^    \/\/ ASSERTIONS$$/,/^`endif$$/p' rtl/top_cdc.sv; \
	  printf '\nendmodule\n'; } > $(STATUS_HOLD_DIR)/top_cdc.sv
	@grep -q 'status_word_held:' $(STATUS_HOLD_DIR)/top_cdc.sv && grep -q '^`endif$$' $(STATUS_HOLD_DIR)/top_cdc.sv \
	  || { echo "rtl/top_cdc.sv: no ASSERTIONS block with status_word_held to copy"; exit 1; }
	@if $(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) $(STATUS_HOLD_DIR)/top_cdc.sv tests/checks/handover_probe.sv \
	  +test=main_reset $(HANDOVER_main_reset) $(HANDOVER_STEPS) +period_ns=$(CLK_PERIOD_NS) \
	  > $(STATUS_HOLD_DIR)/main_reset.log 2>&1; then \
	  echo "the status word check passed release 1.3.1's top_cdc"; exit 1; fi
	@grep -Eq '$(STATUS_HOLD_MESSAGE) \(.*main reset 1,' $(STATUS_HOLD_DIR)/main_reset.log \
	  || { echo "the run failed, but on no word cleared by a main reset:"; tail -10 $(STATUS_HOLD_DIR)/main_reset.log; exit 1; }
	@others=$$(grep -i 'error' $(STATUS_HOLD_DIR)/main_reset.log \
	  | grep -Ev '$(STATUS_HOLD_MESSAGE)|^run main_reset: [0-9]+ clk cycles, no errors$$' || true); \
	if test -n "$$others" || ! grep -qx 'BENCH PASS' $(STATUS_HOLD_DIR)/main_reset.log \
	  || ! grep -qx 'HANDOVER PASS' $(STATUS_HOLD_DIR)/main_reset.log; then \
	  echo "the run failed on more than the status word:"; echo "$$others" | head -10; exit 1; fi
	@echo "$$(grep -Ec '$(STATUS_HOLD_MESSAGE)' $(STATUS_HOLD_DIR)/main_reset.log) changes of the status word caught," \
	  "$$(grep -Ec '$(STATUS_HOLD_MESSAGE) \(.*main reset 1,' $(STATUS_HOLD_DIR)/main_reset.log) of them during a main reset"

# Main resets of 4 clk cycles, the minimum before release 1.4, must fail main_reset at
# today's period on status_word_taken or status_word_held and on nothing else: a fresh
# status word ended by the acknowledge of the word before the reset, or changed while
# the ring side could still take it.
RESET_LENGTH_DIR     := $(HANDOVER_DIR)/reset_length
RESET_LENGTH_TAKEN   := status hand-over ended with the word [0-9a-f]{4} loaded at [0-9.]+ ns, but the ring side last took a word at [0-9.]+ ns

check-reset-length-fault:
	@mkdir -p $(RESET_LENGTH_DIR)
	@if $(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) tests/checks/handover_probe.sv +test=main_reset \
	  $(HANDOVER_main_reset) $(HANDOVER_STEPS) +period_ns=$(CLK_PERIOD_NS) +main_reset_cycles=4 \
	  > $(RESET_LENGTH_DIR)/main_reset.log 2>&1; then \
	  echo "the status word checks passed main resets of 4 clk cycles"; exit 1; fi
	@grep -Eq '$(RESET_LENGTH_TAKEN)|$(STATUS_HOLD_MESSAGE)' $(RESET_LENGTH_DIR)/main_reset.log \
	  || { echo "the run failed, but on no status word assertion:"; tail -10 $(RESET_LENGTH_DIR)/main_reset.log; exit 1; }
	@others=$$(grep -i 'error' $(RESET_LENGTH_DIR)/main_reset.log \
	  | grep -Ev '$(RESET_LENGTH_TAKEN)|$(STATUS_HOLD_MESSAGE)|^run main_reset: [0-9]+ clk cycles, no errors$$' || true); \
	if test -n "$$others" || ! grep -qx 'BENCH PASS' $(RESET_LENGTH_DIR)/main_reset.log \
	  || ! grep -qx 'HANDOVER PASS' $(RESET_LENGTH_DIR)/main_reset.log; then \
	  echo "the run failed on more than the status word:"; echo "$$others" | head -10; exit 1; fi
	@echo "main resets of 4 cycles caught: $$(grep -Ec '$(RESET_LENGTH_TAKEN)' $(RESET_LENGTH_DIR)/main_reset.log)" \
	  "words ended by an old acknowledge, $$(grep -Ec '$(STATUS_HOLD_MESSAGE)' $(RESET_LENGTH_DIR)/main_reset.log)" \
	  "changes of the status word"

# The sequencer with its symbol count reset to 1 instead of 0 must fail the sweep's reads
# of SYMBOLS after the main resets.
SWEEP_SYMBOLS_DIR := $(HANDOVER_DIR)/symbols

check-sweep-symbols-fault:
	@mkdir -p $(SWEEP_SYMBOLS_DIR)
	sed "s/symbols_count <= 8'd0;/symbols_count <= 8'd1;/" rtl/top_sequencer.sv > $(SWEEP_SYMBOLS_DIR)/top_sequencer.sv
	@test $$(grep -c "symbols_count <= 8'd1;" $(SWEEP_SYMBOLS_DIR)/top_sequencer.sv) -eq 1 \
	  || { echo "rtl/top_sequencer.sv: no reset of symbols_count to change"; exit 1; }
	@$(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(CHECK_DEFINES) $(SWEEP_SYMBOLS_DIR)/top_sequencer.sv +test=main_reset +seed=7 \
	  +period_ns=$(CLK_PERIOD_NS) > $(SWEEP_SYMBOLS_DIR)/main_reset.log 2>&1 || true
	@grep -qx 'BENCH FAIL' $(SWEEP_SYMBOLS_DIR)/main_reset.log \
	  && grep -Eq '^ERROR cycle [0-9]+: main reset at [0-9.]+ ns, place [0-9.]+: SYMBOLS reads 01 [0-9]+ ring cycles after COMMIT cleared, expected the fresh 00$$' \
	  $(SWEEP_SYMBOLS_DIR)/main_reset.log \
	  || { echo "the sweep passed a count of 1 after the main resets:"; tail -10 $(SWEEP_SYMBOLS_DIR)/main_reset.log; exit 1; }
	@echo "a count of 1 after the main resets was caught"

.PHONY: check-handover-resets check-handover-resets-fault check-status-hold-fault check-reset-length-fault check-sweep-symbols-fault

# HAND-OVER MARGIN
# A hand-over keeps its ring_clk cycle count only while each answer reaches the
# requesting side's first synchronizer stage within one ring_clk cycle. Each crossing
# is timed on the top's final database with both clock arrivals, one corner a session,
# and the margin is worked out at both periods of clk. The same sessions time the main
# reset's way into the status request synchronizer and to the reset synchronizer, which
# must let the ring side take a cut status request before the main side decides
# on its acknowledge, for a main reset of the testbench's minimum low time.
HANDOVER_TOP           ?= mca_top
HANDOVER_TOP_DIR        = $($(HANDOVER_TOP)_DIR)
HANDOVER_SUFFIX        := $(if $(filter mca_top,$(HANDOVER_TOP)),,_$(HANDOVER_TOP))
HANDOVER_MARGIN_DIR    ?= $(CHECK_DIR)/handover_margin$(HANDOVER_SUFFIX)
HANDOVER_MARGIN_SDC    ?= $($(HANDOVER_TOP)_SDC)
HANDOVER_MARGIN_DELAYS ?=
HANDOVER_MARGIN_PERIODS := $(CLK_PERIOD_NS) $(SLOWER_GRADE_PERIOD_NS)
HANDOVER_RESET_NS      ?= $(shell sed -n 's/^ *localparam real MAIN_RESET_NS = \([0-9.]*\);.*$$/\1/p' tb/mca_tb.sv)

define handover_margin_session
	HANDOVER_THREADS=$(THREADS) HANDOVER_CORNER=$1 HANDOVER_LIBS="$(call top_backend_libs,$1)" \
	HANDOVER_DB=$(HANDOVER_TOP_DIR)/final.odb HANDOVER_SPEF=$(HANDOVER_TOP_DIR)/final_$1.spef \
	HANDOVER_SDC=$(HANDOVER_MARGIN_SDC) $(if $(HANDOVER_MARGIN_DELAYS),HANDOVER_DELAYS=$(HANDOVER_MARGIN_DELAYS)) \
	HANDOVER_REPORT=$(HANDOVER_MARGIN_DIR)/$1.rpt \
	  $(CHECK_TIMER) flow/checks/handover_margin.tcl > $(HANDOVER_MARGIN_DIR)/$1.log 2>&1 \
	  || { tail -20 $(HANDOVER_MARGIN_DIR)/$1.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(HANDOVER_MARGIN_DIR)/$1.log; then echo "hand-over margin: a constraint matches nothing"; exit 1; fi

endef

check-handover-margin:
	@test -n "$(HANDOVER_TOP_DIR)" -a -n "$(HANDOVER_MARGIN_SDC)" \
	  || { echo "hand-over margin: $(HANDOVER_TOP) has no build folder or constraints"; exit 1; }
	@test "$(words $(HANDOVER_RESET_NS))" = 1 \
	  || { echo "hand-over margin: no single MAIN_RESET_NS in tb/mca_tb.sv"; exit 1; }
	@$(call require_files,$(HANDOVER_TOP_DIR)/final.odb $(foreach c,$(FLAT_CORNERS),$(HANDOVER_TOP_DIR)/final_$c.spef \
	  $(call top_backend_libs,$c)) $(HANDOVER_MARGIN_SDC) $(HANDOVER_MARGIN_DELAYS),hand-over margin)
	@rm -rf $(HANDOVER_MARGIN_DIR)
	@mkdir -p $(HANDOVER_MARGIN_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(call handover_margin_session,$(corner)))
	python3 flow/checks/handover_margin.py --reports $(HANDOVER_MARGIN_DIR) --corners $(FLAT_CORNERS) \
	  --periods $(HANDOVER_MARGIN_PERIODS) --reset-ns $(HANDOVER_RESET_NS) --table $(HANDOVER_MARGIN_DIR)/margin.rpt

# Both configuration crossings with 7 ns of wire into their first stage, within the
# constraints' bound of each, must fail the configuration hand-over at both corners and
# periods, and nothing else.
HANDOVER_MARGIN_FAULT_DIR := $(CHECK_DIR)/handover_margin_fault$(HANDOVER_SUFFIX)
check-handover-margin-fault:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory check-handover-margin HANDOVER_MARGIN_DIR=$(HANDOVER_MARGIN_FAULT_DIR) \
	  HANDOVER_MARGIN_DELAYS=tests/cases/handover_margin/slow_crossings.tcl \
	  > $(HANDOVER_MARGIN_FAULT_DIR).log 2>&1; then \
	  echo "the hand-over margin check passed two configuration crossings 7 ns longer"; exit 1; fi
	@test $$(grep -c '^FAIL configuration hand-over, \(slow\|fast\), clk [0-9.]* ns: margin -' $(HANDOVER_MARGIN_FAULT_DIR).log) -eq 4 \
	  && test $$(grep -c '^FAIL' $(HANDOVER_MARGIN_FAULT_DIR).log) -eq 4 \
	  || { echo "the hand-over margin check failed, but not on the configuration hand-over alone:"; \
	       tail -20 $(HANDOVER_MARGIN_FAULT_DIR).log; exit 1; }
	@test $$(awk '$$1 ~ /^config_/ && $$NF > 0' $(HANDOVER_MARGIN_FAULT_DIR)/margin.rpt | wc -l) -eq 4 \
	  || { echo "a longer configuration crossing no longer meets the constraints' bound:"; \
	       grep '^config_' $(HANDOVER_MARGIN_FAULT_DIR)/margin.rpt; exit 1; }
	@grep '^FAIL' $(HANDOVER_MARGIN_FAULT_DIR).log
	@echo "two longer configuration crossings within the constraints were caught"

# Two bad inputs must fail the status hand-over after a main reset at both corners and
# periods, and nothing else. The first slows the reset's way to the request synchronizer
# while each reset pin on it still meets its recovery bound. The second is the minimum
# low time of release 1.3.1, four clk cycles at 9.0 ns.
HANDOVER_RESET_FAULT_DIR := $(CHECK_DIR)/handover_reset_fault$(HANDOVER_SUFFIX)
HANDOVER_RESET_FAULT_NS  := 36.0
define handover_reset_fault
	@if $(MAKE) --no-print-directory check-handover-margin HANDOVER_MARGIN_DIR=$(HANDOVER_RESET_FAULT_DIR)/$1 $2 \
	  > $(HANDOVER_RESET_FAULT_DIR)/$1.log 2>&1; then \
	  echo "the hand-over margin check passed $3"; exit 1; fi
	@test $$(grep -c '^FAIL status hand-over after a main reset, \(slow\|fast\), clk [0-9.]* ns: margin -' $(HANDOVER_RESET_FAULT_DIR)/$1.log) -eq 4 \
	  && test $$(grep -c '^FAIL' $(HANDOVER_RESET_FAULT_DIR)/$1.log) -eq 4 \
	  || { echo "the hand-over margin check failed $3, but not on the status hand-over after a main reset alone:"; \
	       tail -20 $(HANDOVER_RESET_FAULT_DIR)/$1.log; exit 1; }
	@grep '^FAIL' $(HANDOVER_RESET_FAULT_DIR)/$1.log

endef

check-handover-margin-reset-fault:
	@rm -rf $(HANDOVER_RESET_FAULT_DIR)
	@mkdir -p $(HANDOVER_RESET_FAULT_DIR)
	$(call handover_reset_fault,slow_reset,HANDOVER_MARGIN_DELAYS=tests/cases/handover_margin/slow_reset.tcl,a main reset slower to the status request)
	@test $$(awk '$$1 == "assertion" && $$NF > 0' $(HANDOVER_RESET_FAULT_DIR)/slow_reset/margin.rpt | wc -l) -eq 2 \
	  || { echo "a slower main reset no longer meets the constraints' recovery bounds:"; \
	       grep '^assertion' $(HANDOVER_RESET_FAULT_DIR)/slow_reset/margin.rpt; exit 1; }
	$(call handover_reset_fault,short_reset,HANDOVER_RESET_NS=$(HANDOVER_RESET_FAULT_NS),a main reset of $(HANDOVER_RESET_FAULT_NS) ns)
	@echo "a slower main reset within the constraints and a main reset of $(HANDOVER_RESET_FAULT_NS) ns were caught"

.PHONY: check-handover-margin check-handover-margin-fault check-handover-margin-reset-fault

# MUTANT PROOFS
# Unbounded proofs, from the RTL, that surviving mutants of both levels change no output
# of their scope (tests/mutant_proofs/proofs.toml). They stand in where the function
# sign-off's own proof runs out of time.
MUTANT_PROOF_DIR := $(CHECK_DIR)/mutant_proofs
MUTANT_PROOF_TIMEOUT_S ?= 1800

check-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 tests/mutant_proofs/run.py --out $(MUTANT_PROOF_DIR)/proofs --timeout $(MUTANT_PROOF_TIMEOUT_S) \
	  | tee $(MUTANT_PROOF_DIR)/summary.txt

# Every bad input, observable changes and false properties, must end with a counterexample.
check-mutant-proofs-fault:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if python3 tests/mutant_proofs/run.py --table tests/cases/mutant_proofs/proofs.toml \
	  --out $(MUTANT_PROOF_DIR)/fault --timeout 600 > $(MUTANT_PROOF_DIR)/fault.txt 2>&1; then \
	  echo "the mutant proofs proved a bad input"; cat $(MUTANT_PROOF_DIR)/fault.txt; exit 1; fi
	@test "$$(grep -c 'NOT PROVED (FAIL)' $(MUTANT_PROOF_DIR)/fault.txt)" -eq "$$(grep -c '^\[\[proof\]\]' tests/cases/mutant_proofs/proofs.toml)" \
	  || { echo "the mutant proofs failed the bad inputs, but not all with a counterexample:"; cat $(MUTANT_PROOF_DIR)/fault.txt; exit 1; }
	@echo "every bad input ended with a counterexample"

.PHONY: check-mutant-proofs check-mutant-proofs-fault

# Another top proves the survivors of its own draw on its own elaboration: the entries
# whose draws name it, from the sources and defines of its design file. Its fault target
# runs the bad inputs whose draws name it.
define other_top_mutant_proofs
check-mutant-proofs-$1:
	@mkdir -p $$($1_CHECK_DIR)/mutant_proofs
	python3 tests/mutant_proofs/run.py --design designs/$1.json --out $$($1_CHECK_DIR)/mutant_proofs/proofs \
	  --timeout $$(MUTANT_PROOF_TIMEOUT_S) | tee $$($1_CHECK_DIR)/mutant_proofs/summary.txt

check-mutant-proofs-fault-$1:
	@mkdir -p $$($1_CHECK_DIR)/mutant_proofs
	@if python3 tests/mutant_proofs/run.py --design designs/$1.json --table tests/cases/mutant_proofs/proofs.toml \
	  --out $$($1_CHECK_DIR)/mutant_proofs/fault --timeout 600 > $$($1_CHECK_DIR)/mutant_proofs/fault.txt 2>&1; then \
	  echo "the mutant proofs proved a bad input on $1"; cat $$($1_CHECK_DIR)/mutant_proofs/fault.txt; exit 1; fi
	@entries=$$$$(grep -c '^$1 = ' tests/cases/mutant_proofs/proofs.toml); \
	test $$$$entries -gt 0 && test "$$$$(grep -c 'NOT PROVED (FAIL)' $$($1_CHECK_DIR)/mutant_proofs/fault.txt)" -eq $$$$entries \
	  || { echo "the mutant proofs failed the bad inputs of $1, but not all with a counterexample:"; \
	       cat $$($1_CHECK_DIR)/mutant_proofs/fault.txt; exit 1; }
	@cat $$($1_CHECK_DIR)/mutant_proofs/fault.txt
	@echo "every bad input of $1 ended with a counterexample"

.PHONY: check-mutant-proofs-$1 check-mutant-proofs-fault-$1
endef
$(foreach top,$(filter-out mca_top,$(TOP_LEVELS)),$(eval $(call other_top_mutant_proofs,$(top))))

# TOPMETAL2 SPACING
# On the top's GDS once it exists, and until then on the generated good case. The final
# stage has no such excuse.
TM2_DIR := $(CHECK_DIR)/tm2
TM2_GDS ?= $(CHECK_TOP_DIR)/final.gds

$(TM2_DIR)/good.gds $(TM2_DIR)/bad.gds &: tests/cases/tm2_spacing/make_gds.py
	@mkdir -p $(TM2_DIR)
	$(PYTHON_EXE) tests/cases/tm2_spacing/make_gds.py $(TM2_DIR)/good.gds $(TM2_DIR)/bad.gds

check-tm2: $(TM2_DIR)/good.gds
	@$(if $(filter final,$(CHECK_STAGE)),$(call require_files,$(TM2_GDS),TopMetal2 spacing))
	@if [ -s $(TM2_GDS) ]; then \
	  $(PYTHON_EXE) flow/checks/tm2_spacing.py $(TM2_GDS) --cell $(CHECK_TOP) --report $(TM2_DIR)/top.rpt; \
	else \
	  echo "no $(TM2_GDS) yet: checking the generated case"; \
	  $(PYTHON_EXE) flow/checks/tm2_spacing.py $(TM2_DIR)/good.gds --report $(TM2_DIR)/good.rpt; fi

check-tm2-fault: $(TM2_DIR)/bad.gds
	@if $(PYTHON_EXE) flow/checks/tm2_spacing.py $(TM2_DIR)/bad.gds --report $(TM2_DIR)/bad.rpt; then \
	  echo "the TopMetal2 check passed the bad case"; exit 1; fi
	@test $$(wc -l < $(TM2_DIR)/bad.rpt) -eq 2 || { echo "expected the two violations of the bad case:"; cat $(TM2_DIR)/bad.rpt; exit 1; }
	@echo "both violations of the bad case were caught"

.PHONY: check-tm2 check-tm2-fault

# DECAP CAPACITANCE
# Each decap cell's capacitance from the kit's netlist and typical models, and the total
# of each level's decaps from the counts that its closing ECO writes.
DECAP_DIR   := $(CHECK_DIR)/decap
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4

decap-capacitance:
	@$(call require_files,$(mca_antenna_DIR)/final_cells.rpt $(CHECK_TOP_DIR)/final_cells.rpt,decap capacitance)
	python3 flow/checks/decap_capacitance.py --cells $(DECAP_CELLS) --out $(DECAP_DIR) \
	  --levels mca_antenna=$(mca_antenna_DIR)/final_cells.rpt $(CHECK_TOP)=$(CHECK_TOP_DIR)/final_cells.rpt

.PHONY: decap-capacitance

# MACRO CLOCKS
# Every SRAM clock pin must reach the clock port through buffers and inverters alone, at
# both levels, and so must the clock pin of each partition instance in the top.
MACRO_CLOCK_DIR     := $(CHECK_DIR)/macro_clocks
MACRO_CLOCK_LIBERTY  = $(CELL_SLOW) $(call macro_slow,$(CHECK_MACROS))
MACRO_CLOCK_FAULT   := u_fft.u_bank_b.u_macro B_CLK
# The derivative's spoiled top moves the clock pin of its first profile extension.
MACRO_CLOCK_TOP_FAULT_mca_top_c24 := u_profile.g_bank[0].g_extension.u_extension.u_macro A_CLK
MACRO_CLOCK_TOP_FAULT = $(MACRO_CLOCK_TOP_FAULT_$(CHECK_TOP))

check-macro-clocks:
	@$(call require_files,$(CHECK_NETLISTS) $(MACRO_CLOCK_LIBERTY),macro clocks)
	@mkdir -p $(MACRO_CLOCK_DIR)
	python3 flow/checks/macro_clocks.py $(CHECK_NETLISTS) --liberty $(MACRO_CLOCK_LIBERTY) \
	  | tee $(MACRO_CLOCK_DIR)/report.txt

# A copy of the partition netlist with one SRAM clock pin on the GCLK net of a clock gate
# must fail on that pin alone. So must a copy of the derivative's top netlist spoiled in
# the same way, read with the intact partition.
check-macro-clocks-fault:
	@$(call require_files,$(mca_antenna_DIR)/$(CHECK_STAGE).v $(MACRO_CLOCK_LIBERTY),macro clocks fault)
	@mkdir -p $(MACRO_CLOCK_DIR)
	python3 tests/cases/macro_clocks/gate_pin.py $(mca_antenna_DIR)/$(CHECK_STAGE).v $(MACRO_CLOCK_DIR)/gated.v \
	  $(MACRO_CLOCK_FAULT)
	@if python3 flow/checks/macro_clocks.py $(MACRO_CLOCK_DIR)/gated.v --liberty $(MACRO_CLOCK_LIBERTY) \
	  > $(MACRO_CLOCK_DIR)/fault.log 2>&1; then echo "the macro clock check passed an SRAM on a gated clock"; exit 1; fi
	@grep -q '^FAIL macro mca_antenna $(MACRO_CLOCK_FAULT): met clock gate ' $(MACRO_CLOCK_DIR)/fault.log \
	  && test $$(grep -c '^FAIL' $(MACRO_CLOCK_DIR)/fault.log) -eq 1 \
	  || { echo "the macro clock check failed, but not on $(MACRO_CLOCK_FAULT) alone:"; cat $(MACRO_CLOCK_DIR)/fault.log; exit 1; }
	@grep -e '^FAIL' -e '^macro clocks:' $(MACRO_CLOCK_DIR)/fault.log
	$(if $(MACRO_CLOCK_TOP_FAULT),$(call macro_clocks_top_fault))

define macro_clocks_top_fault
	@$(call require_files,$(CHECK_NETLISTS),macro clocks fault)
	python3 tests/cases/macro_clocks/gate_pin.py $(CHECK_TOP_DIR)/$(CHECK_STAGE).v $(MACRO_CLOCK_DIR)/gated_top.v \
	  $(MACRO_CLOCK_TOP_FAULT)
	@if python3 flow/checks/macro_clocks.py $(mca_antenna_DIR)/$(CHECK_STAGE).v $(MACRO_CLOCK_DIR)/gated_top.v \
	  --liberty $(MACRO_CLOCK_LIBERTY) > $(MACRO_CLOCK_DIR)/fault_top.log 2>&1; then \
	  echo "the macro clock check passed an SRAM of the top on a gated clock"; exit 1; fi
	@grep -qF 'FAIL macro $(CHECK_TOP) $(MACRO_CLOCK_TOP_FAULT): met clock gate ' $(MACRO_CLOCK_DIR)/fault_top.log \
	  && test $$(grep -c '^FAIL' $(MACRO_CLOCK_DIR)/fault_top.log) -eq 1 \
	  || { echo "the macro clock check failed, but not on $(MACRO_CLOCK_TOP_FAULT) alone:"; cat $(MACRO_CLOCK_DIR)/fault_top.log; exit 1; }
	@grep -e '^FAIL' -e '^macro clocks:' $(MACRO_CLOCK_DIR)/fault_top.log
endef

.PHONY: check-macro-clocks check-macro-clocks-fault

# RELEASED GDS
# Each level's GDS must stay the released one, by the content
# digest that the hand-off gives (dates zeroed). flow/handoff/released_gds.txt records
# them, one level a line.
GDS_DIGEST_DIR  := $(CHECK_DIR)/gds_digest
GDS_RELEASED    := flow/handoff/released_gds.txt
GDS_DIGEST_LEVELS := $(shell awk '{ print $$2 }' $(GDS_RELEASED))
$(foreach level,$(GDS_DIGEST_LEVELS),$(eval GDS_DIGEST_$(level) ?= $$($(level)_DIR)/final.gds))

check-gds-digest:
	@$(call require_files,$(GDS_RELEASED) $(foreach level,$(GDS_DIGEST_LEVELS),$(GDS_DIGEST_$(level))),released GDS)
	@mkdir -p $(GDS_DIGEST_DIR)
	python3 flow/checks/gds_released.py --released $(GDS_RELEASED) \
	  $(foreach level,$(GDS_DIGEST_LEVELS),$(level)=$(GDS_DIGEST_$(level))) | tee $(GDS_DIGEST_DIR)/report.txt

# A copy of the partition's GDS with the first drawn polygon of its top cell moved by
# 10 nm must fail the partition alone.
check-gds-digest-fault:
	@$(call require_files,$(mca_antenna_DIR)/final.gds,released GDS fault)
	@mkdir -p $(GDS_DIGEST_DIR)
	$(PYTHON_EXE) tests/cases/gds_digest/move_shape.py $(mca_antenna_DIR)/final.gds $(GDS_DIGEST_DIR)/mca_antenna_moved.gds \
	  mca_antenna 10
	@if $(MAKE) --no-print-directory check-gds-digest GDS_DIGEST_mca_antenna=$(GDS_DIGEST_DIR)/mca_antenna_moved.gds \
	  GDS_DIGEST_DIR=$(GDS_DIGEST_DIR)/fault > $(GDS_DIGEST_DIR)/fault.log 2>&1; then \
	  echo "the released GDS check passed a partition GDS with a polygon moved"; exit 1; fi
	@grep -q '^FAIL mca_antenna: ' $(GDS_DIGEST_DIR)/fault.log && test $$(grep -c '^FAIL' $(GDS_DIGEST_DIR)/fault.log) -eq 1 \
	  || { echo "the released GDS check failed, but not on the partition alone:"; cat $(GDS_DIGEST_DIR)/fault.log; exit 1; }
	@grep -e '^FAIL' -e '^released GDS:' $(GDS_DIGEST_DIR)/fault.log
	@echo "the moved polygon was caught"

.PHONY: check-gds-digest check-gds-digest-fault

# PERIOD OF CLK
# Every place that states the period of clk must agree with its definition, the design
# configurations because JSON can't read it, the others because they must read it. A
# design configuration with clk 1 ns slower must fail.
PERIOD_DIR    := $(CHECK_DIR)/period
PERIOD_PLACES  = --definition $(PERIOD_DEFINITION) --json $1 designs/mca_antenna.json designs/mca_top_c24.json \
                 --sdc constraints/mca_antenna.func.sdc constraints/first_budget/mca_antenna.func.sdc \
                       constraints/mca_top.func.sdc flow/checks/block_views.sdc \
                 --makefile Makefile
check-period:
	python3 flow/checks/period_check.py $(call PERIOD_PLACES,design.json)

check-period-fault:
	@mkdir -p $(PERIOD_DIR)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  [c.update(period_ns=$(CLK_PERIOD_NS) + 1.0) for c in d["clocks"] if c["port"] == "clk"]; json.dump(d, sys.stdout, indent=2)' \
	  > $(PERIOD_DIR)/design.json
	@if python3 flow/checks/period_check.py $(call PERIOD_PLACES,$(PERIOD_DIR)/design.json) > $(PERIOD_DIR)/fault.log 2>&1; then \
	  echo "the period check passed a design configuration with clk 1 ns slower"; exit 1; fi
	@grep -q '^FAIL $(PERIOD_DIR)/design.json: clk period_ns $(shell python3 -c 'print($(CLK_PERIOD_NS) + 1.0)') against $(CLK_PERIOD_NS)' $(PERIOD_DIR)/fault.log \
	  && test $$(grep -c '^FAIL' $(PERIOD_DIR)/fault.log) -eq 1 \
	  || { echo "the period check failed, but not on the changed period alone:"; cat $(PERIOD_DIR)/fault.log; exit 1; }
	@grep -e '^FAIL' -e '^period:' $(PERIOD_DIR)/fault.log

.PHONY: check-period check-period-fault

# GROUPS
# The quick checks run in every test, flat timing, the block views and the hand-off
# constraints with sign-off. Each fault target passes only when its check fails on the
# spoiled input.
CHECKS_QUICK := check-scan check-reset-state check-mask-loop check-tm2 check-clock-slew check-mutant-proofs \
                check-macro-clocks check-period check-handover-resets
CHECKS_ROUTED := check-flat check-block-views check-slower-grade check-handoff-sdc check-handover-margin \
                 equiv-mca_top check-weak-bound check-gds-digest
CHECKS_FAULT := check-scan-fault check-reset-state-fault check-mask-loop-fault check-tm2-fault \
                check-clock-slew-fault check-flat-fault check-view-arcs-fault check-block-views-fault \
                check-handoff-sdc-fault check-mutant-proofs-fault check-macro-clocks-fault check-period-fault \
                check-handover-resets-fault check-status-hold-fault check-reset-length-fault \
                check-sweep-symbols-fault check-handover-margin-fault check-handover-margin-reset-fault \
                equiv-mca_top-fault check-gds-digest-fault
CHECKS_ROUTED_FAULT := check-flat-fault check-view-arcs-fault check-block-views-fault check-handoff-sdc-fault \
                       check-handover-margin-fault check-handover-margin-reset-fault equiv-mca_top-fault \
                       check-gds-digest-fault

# Another top runs the checks that read its netlist or layout, and the RTL checks with
# its define. The partition's hand-off constraints, the generated TopMetal2 case, the
# period, the released GDS and the equivalence of the final netlist with the RTL are
# checked once, with mca_top. So is the slowed main reset of the hand-over margin, whose delays are sized
# to mca_top's recovery slack. Only the derivative prints the symbol_cells figure, so
# its bad input runs in this list alone, as do the proofs of the survivors of the
# derivative's own draw.
ifneq ($(CHECK_TOP),mca_top)
CHECKS_QUICK  := check-scan check-reset-state check-mask-loop check-tm2 check-clock-slew check-macro-clocks \
                 check-handover-resets check-floorplan-$(CHECK_TOP) check-mutant-proofs-$(CHECK_TOP)
CHECKS_ROUTED := check-flat check-block-views check-slower-grade check-handoff-sdc check-handover-margin \
                 check-weak-bound
CHECKS_ROUTED_FAULT := check-flat-fault check-view-arcs-fault-$(CHECK_TOP) check-block-views-fault \
                       check-handover-margin-fault
CHECKS_FAULT  := check-scan-fault check-reset-state-fault check-mask-loop-fault check-clock-slew-fault \
                 check-macro-clocks-fault check-handover-resets-fault check-status-hold-fault \
                 check-reset-length-fault check-sweep-symbols-fault check-floorplan-fault-$(CHECK_TOP) \
                 check-symbol-cells-fault check-mutant-proofs-fault-$(CHECK_TOP) $(CHECKS_ROUTED_FAULT)
endif

checks-quick: $(if $(filter place,$(CHECK_STAGE)),$(call built,place-mca_antenna place-$(CHECK_TOP)))
	@status=0; for check in $(CHECKS_QUICK) $(filter-out $(CHECKS_ROUTED_FAULT),$(CHECKS_FAULT)); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

checks:
	@status=0; for check in $(CHECKS_QUICK) $(CHECKS_ROUTED) $(CHECKS_FAULT); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; exit $$status


# SIGN-OFF
# Every level from the RTL to GDS, the sign-off command on each level, partition first,
# then each top's own checks on the routed netlists. A failure of one step does not stop
# the others, and any failure fails the target.
SIGNOFF_ARGS ?=
signoff: gds-mca_antenna abstract-mca_antenna $(foreach top,$(TOP_LEVELS),gds-$(top) views-$(top) synth-$(top))
	@status=0; \
	signoff run signoff/mca_antenna.toml $(SIGNOFF_ARGS) || status=1; \
	$(foreach top,$(TOP_LEVELS),signoff run signoff/$(top).toml $(SIGNOFF_ARGS) || status=1;) \
	$(foreach top,$(TOP_LEVELS),$(MAKE) --no-print-directory checks CHECK_STAGE=final CHECK_TOP=$(top) || status=1;) \
	exit $$status

# RELEASE
# The release bars on every level, each in a folder of its own. A top's levels check
# reads the partition's run under build/signoff, so make signoff comes first.
RELEASE_DIR := build/release
release: gds-mca_antenna abstract-mca_antenna $(foreach top,$(TOP_LEVELS),gds-$(top) synth-$(top))
	@$(call require_files,build/signoff/mca_antenna/report.json,release)
	@status=0; \
	signoff run signoff/mca_antenna.toml --release --out $(RELEASE_DIR)/mca_antenna || status=1; \
	$(foreach top,$(TOP_LEVELS),signoff run signoff/$(top).toml --release --out $(RELEASE_DIR)/$(top) || status=1;) \
	exit $$status
.PHONY: checks-quick checks signoff release check-weak-bound

# KIT'S EXTRA RULES ON THE TOP
# Sign-off's drc alone on a top's GDS with the kit's extra rules, which the top's
# configuration turns off. The configuration is copied into the build folder with them
# on and four times its patience. The partition is read as a black box, so its own
# sign-off run, which has them, must be under build/signoff.
DRC_EXTRA_DIR := build/drc_extra
DRC_EXTRA_PATIENCE_mca_top     := 12
DRC_EXTRA_PATIENCE_mca_top_c24 := 16

define drc_extra
drc-extra-$1:
	@$$(call require_files,$$($1_DIR)/final.gds build/signoff/mca_antenna/report.json,extra rules)
	@mkdir -p $$(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false$$$$/extra_rules = true/' -e 's/^patience = [0-9]*$$$$/patience = $$(DRC_EXTRA_PATIENCE_$1)/' \
	  signoff/$1.toml > $$(DRC_EXTRA_DIR)/$1_extra.toml
	@grep -q '^extra_rules = true$$$$' $$(DRC_EXTRA_DIR)/$1_extra.toml \
	  && grep -q '^patience = $$(DRC_EXTRA_PATIENCE_$1)$$$$' $$(DRC_EXTRA_DIR)/$1_extra.toml \
	  || { echo "extra rules: the copied configuration does not turn them on"; exit 1; }
	signoff run $$(DRC_EXTRA_DIR)/$1_extra.toml --only drc --out $$(DRC_EXTRA_DIR)/$1
.PHONY: drc-extra-$1
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call drc_extra,$(top))))

# HAND-OFF CONSTRAINTS
# The flow's SDCs place their port budgets at the mean clock arrival through the sign-off
# helper, which only reads on this machine and resolves against the database in hand.
# The hand-off copies name the register that each level's final database resolved to,
# in a session set up as the closing stage's timing, and source nothing. They never
# rebuild a layout: the stamps read the final databases as they stand. The generator
# stays out of flow/common, whose scripts every stage's stamp reads. The slower grade's
# copies come from the same databases, in sessions that set its period of clk before
# they read the constraints, and stand in a folder of their own.
HANDOFF_SDC_DIR := build/handoff_sdc
SDC_HELPER      := /opt/signoff/sdc.tcl
SDC_COMMIT      := $(or $(shell git rev-parse HEAD 2>/dev/null),unknown)
SDC_TREE        := $(strip $(if $(filter unknown,$(SDC_COMMIT)),not a git checkout,\
                     $(if $(shell git status --porcelain),with uncommitted changes,clean)))
HANDOFF_PARTITION_SDCS := mca_antenna.func mca_antenna.scan_shift \
                          first_budget/mca_antenna.func first_budget/mca_antenna.scan_shift
handoff_top_sdcs = $1.func $1.scan_shift
# CHECK_TOP's copies, and the partition's beside mca_top's.
HANDOFF_SDCS    := $(call handoff_top_sdcs,$(CHECK_TOP)) $(if $(filter mca_top,$(CHECK_TOP)),$(HANDOFF_PARTITION_SDCS))
HANDOFF_SDCS    += $(addprefix $(SLOWER_GRADE)/,$(HANDOFF_SDCS))
HANDOFF_SDC_FILES := $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_SDC_DIR)/$(sdc).sdc)
RESOLVE_INPUTS   = flow/handoff/resolve_sdc.tcl flow/common/setup.tcl $(SDC_HELPER) $(PERIOD_DEFINITION)

# $1 is the level, $2 the folder of the session copies and the log, $3 the level's own
# settings.
define resolve_session
	@mkdir -p $2
	$3 FLOW_THREADS=$(THREADS) RESOLVE_TIMING=$($1_FLOW_DIR)/timing.tcl RESOLVE_DB=$($1_DIR)/final.odb \
	RESOLVE_SPEF=$($1_DIR)/final RESOLVE_HELPER=$(SDC_HELPER) RESOLVE_SESSION=$2 \
	RESOLVE_COMMIT=$(SDC_COMMIT) RESOLVE_TREE="$(SDC_TREE)" \
	  $(PNR_RUN) flow/handoff/resolve_sdc.tcl > $2/resolve.log 2>&1 \
	  || { tail -20 $2/resolve.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $2/resolve.log; then echo "$@: a constraint matches nothing"; rm -f $@; exit 1; fi
	@grep '^resolved ' $2/resolve.log
endef

# A top's two modes are resolved in one session. $1 is the top, $2 the folder of a speed
# grade's copies with its slash and $3 its period, both empty for the period's definition.
define resolve_top
$(HANDOFF_SDC_DIR)/$2$1.stamp: FORCE
	$$(call stamp,$$@,$($1_DIR)/final.odb $(foreach c,slow typ fast,$($1_DIR)/final_$c.spef) constraints/mca_top.*.sdc \
	  $$(RESOLVE_INPUTS) $$($1_BACKEND_INPUTS),"$$(PNR_VERSION)" $$(SDC_COMMIT) "$$(SDC_TREE)" $3)
$(HANDOFF_SDC_DIR)/$2$1.func.sdc $(HANDOFF_SDC_DIR)/$2$1.scan_shift.sdc &: $(HANDOFF_SDC_DIR)/$2$1.stamp
	$$(call resolve_session,$1,$(HANDOFF_SDC_DIR)/session/$2$1,$$($1_BACKEND_ENV) $(if $3,RESOLVE_PERIOD_NS=$3) \
	  RESOLVE_OUT=$(HANDOFF_SDC_DIR)/$2$1.func.sdc RESOLVE_SHIFT_OUT=$(HANDOFF_SDC_DIR)/$2$1.scan_shift.sdc)
endef

# The partition's flow times one constraint set at a time, so each SDC has a session.
# $1 is the hand-off name, $2 the flow's SDC and $3 the period, empty for its definition.
define resolve_partition
$(HANDOFF_SDC_DIR)/$1.stamp: FORCE
	$$(call stamp,$$@,$(mca_antenna_DIR)/final.odb $(foreach c,slow typ fast,$(mca_antenna_DIR)/final_$c.spef) $2 \
	  $$(RESOLVE_INPUTS) $$(mca_antenna_BACKEND_INPUTS),"$$(PNR_VERSION)" $$(SDC_COMMIT) "$$(SDC_TREE)" $3)
$(HANDOFF_SDC_DIR)/$1.sdc: $(HANDOFF_SDC_DIR)/$1.stamp
	$$(call resolve_session,mca_antenna,$(HANDOFF_SDC_DIR)/session/$1,$$(mca_antenna_BACKEND_ENV) \
	  FLOW_SDC=$2 $(if $3,RESOLVE_PERIOD_NS=$3) RESOLVE_OUT=$$@)
endef

$(foreach top,$(TOP_LEVELS),\
  $(eval $(call resolve_top,$(top),,))\
  $(eval $(call resolve_top,$(top),$(SLOWER_GRADE)/,$(SLOWER_GRADE_PERIOD_NS))))
$(foreach sdc,$(HANDOFF_PARTITION_SDCS),\
  $(eval $(call resolve_partition,$(sdc),constraints/$(sdc).sdc,))\
  $(eval $(call resolve_partition,$(SLOWER_GRADE)/$(sdc),constraints/$(sdc).sdc,$(SLOWER_GRADE_PERIOD_NS))))

handoff-sdc: $(HANDOFF_SDC_FILES)
.PHONY: handoff-sdc

# HAND-OFF CONSTRAINTS AGAINST THE FLOW'S
# Each final database is timed twice in sessions like the generator's, once with the
# flow's SDCs and once with the hand-off SDCs. The same register is referred to, so
# every figure must agree to the last reported digit. The slower grade's cases read
# both at its period.
SDC_CHECK_DIR := $(CHECK_DIR)/handoff_sdc
HANDOFF_SDC_NAMES := $(foreach top,$(TOP_LEVELS),$(call handoff_top_sdcs,$(top))) $(HANDOFF_PARTITION_SDCS)
$(foreach sdc,$(HANDOFF_SDC_NAMES) $(addprefix $(SLOWER_GRADE)/,$(HANDOFF_SDC_NAMES)),\
  $(eval HANDOFF_SDC_$(sdc) ?= $(HANDOFF_SDC_DIR)/$(sdc).sdc))
SDC_PARTITION_CASES := $(if $(filter mca_top,$(CHECK_TOP)),$(HANDOFF_PARTITION_SDCS))
SDC_CASES := $(CHECK_TOP) $(SDC_PARTITION_CASES)
SDC_CASES += $(addprefix $(SLOWER_GRADE)/,$(SDC_CASES))

# $1 is the top, $2 the folder of a speed grade's copies with its slash and $3 its
# period, both empty for the period's definition.
define sdc_top_case
SDC_LEVEL_$2$1  := $1
SDC_MODE_$2$1   := func
SDC_PERIOD_$2$1 := $3
SDC_FLOW_$2$1   := FLOW_SDC=$($1_SDC) FLOW_SHIFT_SDC=constraints/mca_top.scan_shift.sdc
SDC_HANDOFF_$2$1 = FLOW_SDC=$$(HANDOFF_SDC_$2$1.func) FLOW_SHIFT_SDC=$$(HANDOFF_SDC_$2$1.scan_shift)
SDC_FILES_$2$1   = $$(HANDOFF_SDC_$2$1.func) $$(HANDOFF_SDC_$2$1.scan_shift)
endef

# $3 is the partition's SDC under constraints, without its suffix.
define sdc_partition_case
SDC_LEVEL_$1$3  := mca_antenna
SDC_MODE_$1$3   := $(lastword $(subst ., ,$3))
SDC_PERIOD_$1$3 := $2
SDC_FLOW_$1$3   := FLOW_SDC=constraints/$3.sdc
SDC_HANDOFF_$1$3 = FLOW_SDC=$$(HANDOFF_SDC_$1$3)
SDC_FILES_$1$3   = $$(HANDOFF_SDC_$1$3)
endef

$(foreach top,$(TOP_LEVELS),\
  $(eval $(call sdc_top_case,$(top),,))\
  $(eval $(call sdc_top_case,$(top),$(SLOWER_GRADE)/,$(SLOWER_GRADE_PERIOD_NS))))
$(foreach case,$(SDC_PARTITION_CASES),\
  $(eval $(call sdc_partition_case,,,$(case)))\
  $(eval $(call sdc_partition_case,$(SLOWER_GRADE)/,$(SLOWER_GRADE_PERIOD_NS),$(case))))

# $1 is the case and $2 the side, flow or handoff.
define sdc_check_session
	$($(SDC_LEVEL_$1)_BACKEND_ENV) FLOW_THREADS=$(THREADS) $(if $(filter flow,$2),$(SDC_FLOW_$1),$(SDC_HANDOFF_$1)) \
	$(if $(SDC_PERIOD_$1),SDC_PERIOD_NS=$(SDC_PERIOD_$1)) \
	SDC_TIMING=$($(SDC_LEVEL_$1)_FLOW_DIR)/timing.tcl SDC_DB=$($(SDC_LEVEL_$1)_DIR)/final.odb \
	SDC_SPEF=$($(SDC_LEVEL_$1)_DIR)/final SDC_MODE=$(SDC_MODE_$1) SDC_REPORT=$(SDC_CHECK_DIR)/$1.$2.rpt \
	  $(CHECK_TIMER) flow/checks/sdc_timing.tcl > $(SDC_CHECK_DIR)/$1.$2.log 2>&1 \
	  || { tail -20 $(SDC_CHECK_DIR)/$1.$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(SDC_CHECK_DIR)/$1.$2.log; then echo "$1, $2: a constraint matches nothing"; exit 1; fi

endef

check-handoff-sdc:
	@$(call require_files,$(foreach level,$(CHECK_TOP) $(if $(SDC_PARTITION_CASES),mca_antenna),$($(level)_DIR)/final.odb \
	  $(foreach c,slow typ fast,$($(level)_DIR)/final_$c.spef)) constraints/*.sdc constraints/first_budget/*.sdc,hand-off SDC)
	@$(MAKE) --no-print-directory $(foreach case,$(SDC_CASES),$(SDC_FILES_$(case)))
	@rm -rf $(SDC_CHECK_DIR)
	@mkdir -p $(sort $(dir $(addprefix $(SDC_CHECK_DIR)/,$(SDC_CASES))))
	$(foreach case,$(SDC_CASES),$(foreach side,flow handoff,$(call sdc_check_session,$(case),$(side))))
	python3 flow/checks/sdc_compare.py --folder $(SDC_CHECK_DIR) \
	  $(foreach case,$(SDC_CASES),--case $(case) $(SDC_LEVEL_$(case)) "$(SDC_FILES_$(case))" $(or $(SDC_PERIOD_$(case)),$(CLK_PERIOD_NS)))

# The partition's functional hand-off SDC with the output budget of ant_ready raised by
# 2 ns must fail func at every corner and leave scan_shift alone. Only the partition's
# second budget is timed, to keep the target short. The same SDC written at today's
# period and given as the slower grade's copy must fail on the period and on setup.
SDC_FAULT_DIR := $(CHECK_DIR)/handoff_sdc_fault
SDC_FAULT_GRADE_CASE := $(SLOWER_GRADE)/mca_antenna.func
check-handoff-sdc-fault:
	@$(MAKE) --no-print-directory $(HANDOFF_SDC_mca_antenna.func)
	@mkdir -p $(SDC_FAULT_DIR)
	python3 tests/cases/handoff_sdc/raise_budget.py $(HANDOFF_SDC_mca_antenna.func) \
	  $(SDC_FAULT_DIR)/mca_antenna.func.sdc ant_ready 2.0
	@if $(MAKE) --no-print-directory check-handoff-sdc SDC_CHECK_DIR=$(SDC_FAULT_DIR)/check \
	  SDC_CASES="mca_antenna.func mca_antenna.scan_shift" HANDOFF_SDC_mca_antenna.func=$(SDC_FAULT_DIR)/mca_antenna.func.sdc \
	  > $(SDC_FAULT_DIR)/check.log 2>&1; then \
	  echo "the hand-off SDC check passed a raised output budget"; exit 1; fi
	@for corner in slow typ fast; do \
	  grep -q "^FAIL mca_antenna func $$corner second budget, clk $(CLK_PERIOD_NS) ns: .*outputs setup" $(SDC_FAULT_DIR)/check.log \
	  || { echo "the hand-off SDC check failed, but not on func at the $$corner corner:"; grep -E '^FAIL' $(SDC_FAULT_DIR)/check.log; exit 1; }; \
	done
	@if grep '^FAIL' $(SDC_FAULT_DIR)/check.log | grep -v '^FAIL mca_antenna func '; then \
	  echo "the hand-off SDC check failed on more than the spoiled mode"; exit 1; fi
	@grep '^FAIL' $(SDC_FAULT_DIR)/check.log
	@echo "the raised output budget was caught"
	@if $(MAKE) --no-print-directory check-handoff-sdc SDC_CHECK_DIR=$(SDC_FAULT_DIR)/period SDC_CASES=$(SDC_FAULT_GRADE_CASE) \
	  HANDOFF_SDC_$(SDC_FAULT_GRADE_CASE)=$(HANDOFF_SDC_mca_antenna.func) > $(SDC_FAULT_DIR)/period.log 2>&1; then \
	  echo "the hand-off SDC check passed a copy written at $(CLK_PERIOD_NS) ns as the $(SLOWER_GRADE_PERIOD_NS) ns one"; exit 1; fi
	@grep -q "^FAIL mca_antenna second budget, clk $(SLOWER_GRADE_PERIOD_NS) ns: the hand-off session timed clk at $(CLK_PERIOD_NS)" $(SDC_FAULT_DIR)/period.log \
	  || { echo "the hand-off SDC check failed, but not on the period:"; grep -E '^FAIL' $(SDC_FAULT_DIR)/period.log; exit 1; }
	@for corner in slow typ fast; do \
	  grep -q "^FAIL mca_antenna func $$corner second budget, clk $(SLOWER_GRADE_PERIOD_NS) ns: setup " $(SDC_FAULT_DIR)/period.log \
	  || { echo "the hand-off SDC check failed, but not on setup at the $$corner corner:"; grep -E '^FAIL' $(SDC_FAULT_DIR)/period.log; exit 1; }; \
	done
	@grep '^FAIL' $(SDC_FAULT_DIR)/period.log
	@echo "the copy written at $(CLK_PERIOD_NS) ns was caught"

.PHONY: check-handoff-sdc check-handoff-sdc-fault

# HAND-OFF VIEWS
# What chip integration receives, copied from the databases that the sign-off run
# judged, with a digest of each file. The integration notes list the views. Each GDS
# write stamps its date into the file, so GDS_CONTENT adds a digest of each GDS with
# those dates set to zero, which two builds of one layout share.
HANDOFF_DIR := build/handoff
HANDOFF_OTHER_TOPS := $(filter-out mca_top,$(TOP_LEVELS))
HANDOFF_VIEWS = \
  $(mca_top_DIR)/final.gds $(mca_top_DIR)/final.v \
  $(foreach c,slow typ fast,$(mca_top_DIR)/final_$c.spef) $(mca_top_VIEW_FILES) \
  $(mca_antenna_DIR)/final.gds $(mca_antenna_DIR)/final.v \
  $(foreach c,slow typ fast,$(mca_antenna_DIR)/final_$c.spef) \
  $(mca_antenna_DIR)/abstract/mca_antenna.lef \
  $(foreach c,slow typ fast,$(mca_antenna_DIR)/abstract/mca_antenna_$c.lib) \
  $(HANDOFF_SDC_FILES) \
  $(foreach top,$(HANDOFF_OTHER_TOPS),$($(top)_DIR)/final.gds $($(top)_DIR)/final.v \
    $(foreach c,slow typ fast,$($(top)_DIR)/final_$c.spef) $($(top)_VIEW_FILES) \
    $(foreach sdc,$(call handoff_top_sdcs,$(top)),$(HANDOFF_SDC_DIR)/$(sdc).sdc $(HANDOFF_SDC_DIR)/$(SLOWER_GRADE)/$(sdc).sdc))

# Another top's views, its own hand-off SDCs of both grades and their check, its flat
# timing of the second budget at both periods and its block views against each. $1 is
# the top.
define handoff_other_top
	@mkdir -p $(HANDOFF_DIR)/$1
	cp $($1_DIR)/final.gds $($1_DIR)/final.v $($1_DIR)/final_*.spef $($1_VIEW_FILES) $(HANDOFF_DIR)/$1/
	cp $(HANDOFF_SDC_DIR)/$1.*.sdc $(HANDOFF_DIR)/constraints/
	cp $(HANDOFF_SDC_DIR)/$(SLOWER_GRADE)/$1.*.sdc $(HANDOFF_DIR)/constraints/$(SLOWER_GRADE)/
	$(MAKE) --no-print-directory check-handoff-sdc CHECK_TOP=$1
	$(MAKE) --no-print-directory check-flat CHECK_TOP=$1 CHECK_STAGE=final FLAT_DIR=$(HANDOFF_DIR)/flat_second_budget_$1
	$(MAKE) --no-print-directory check-flat CHECK_TOP=$1 CHECK_STAGE=final FLAT_PERIOD_NS=$(SLOWER_GRADE_PERIOD_NS) \
	  FLAT_DIR=$(HANDOFF_DIR)/flat_second_budget_$1_$(SLOWER_GRADE)
	$(MAKE) --no-print-directory check-block-views CHECK_TOP=$1 VIEWS_CHECK_DIR=$(HANDOFF_DIR)/block_views_$1 \
	  VIEWS_FLAT_TABLE=$(HANDOFF_DIR)/flat_second_budget_$1/final/flat_timing.csv
	$(MAKE) --no-print-directory check-block-views-slower-grade CHECK_TOP=$1 \
	  VIEWS_SLOWER_CHECK_DIR=$(HANDOFF_DIR)/block_views_$1_$(SLOWER_GRADE) \
	  VIEWS_SLOWER_FLAT_TABLE=$(HANDOFF_DIR)/flat_second_budget_$1_$(SLOWER_GRADE)/final/flat_timing.csv

endef

# The flat timing of the first budget is judged on the same layout. Its clock window
# predates the rebudget, so its misses are reported and do not stop the hand-off. The
# second budget is also timed flat at the slower grade's period, and the block's views
# are checked against the flat run of each period.
handoff: gds-mca_antenna abstract-mca_antenna $(foreach top,$(TOP_LEVELS),gds-$(top) views-$(top))
	@$(MAKE) --no-print-directory handoff-sdc
	@$(foreach top,$(HANDOFF_OTHER_TOPS),$(MAKE) --no-print-directory handoff-sdc CHECK_TOP=$(top);)
	@$(call require_files,$(HANDOFF_VIEWS),hand-off)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/mca_top $(HANDOFF_DIR)/mca_antenna $(HANDOFF_DIR)/constraints/first_budget \
	  $(HANDOFF_DIR)/constraints/$(SLOWER_GRADE)/first_budget
	cp $(mca_top_DIR)/final.gds $(mca_top_DIR)/final.v $(mca_top_DIR)/final_*.spef $(mca_top_VIEW_FILES) $(HANDOFF_DIR)/mca_top/
	cp $(mca_antenna_DIR)/final.gds $(mca_antenna_DIR)/final.v $(mca_antenna_DIR)/final_*.spef \
	  $(mca_antenna_DIR)/abstract/mca_antenna.lef $(mca_antenna_DIR)/abstract/mca_antenna_*.lib $(HANDOFF_DIR)/mca_antenna/
	cp $(HANDOFF_SDC_DIR)/mca_top.*.sdc $(HANDOFF_SDC_DIR)/mca_antenna.*.sdc $(HANDOFF_DIR)/constraints/
	cp $(HANDOFF_SDC_DIR)/first_budget/*.sdc $(HANDOFF_DIR)/constraints/first_budget/
	cp $(HANDOFF_SDC_DIR)/$(SLOWER_GRADE)/mca_top.*.sdc $(HANDOFF_SDC_DIR)/$(SLOWER_GRADE)/mca_antenna.*.sdc \
	  $(HANDOFF_DIR)/constraints/$(SLOWER_GRADE)/
	cp $(HANDOFF_SDC_DIR)/$(SLOWER_GRADE)/first_budget/*.sdc $(HANDOFF_DIR)/constraints/$(SLOWER_GRADE)/first_budget/
	$(MAKE) --no-print-directory check-handoff-sdc
	$(MAKE) --no-print-directory check-flat CHECK_STAGE=final FLAT_DIR=$(HANDOFF_DIR)/flat_second_budget
	-$(MAKE) --no-print-directory check-flat CHECK_STAGE=final FLAT_DIR=$(HANDOFF_DIR)/flat_first_budget \
	  FLAT_BUDGETS=constraints/first_budget/mca_antenna.func.sdc > $(HANDOFF_DIR)/flat_first_budget.log 2>&1
	@test -s $(HANDOFF_DIR)/flat_first_budget/final/flat_timing.rst || { echo "hand-off: no flat report of the first budget"; exit 1; }
	@grep -E '^(FAIL|[0-9]+ passed)' $(HANDOFF_DIR)/flat_first_budget.log | tail -1 | sed 's/^/first budget, flat: /'
	$(MAKE) --no-print-directory check-flat CHECK_STAGE=final FLAT_PERIOD_NS=$(SLOWER_GRADE_PERIOD_NS) \
	  FLAT_DIR=$(HANDOFF_DIR)/flat_second_budget_$(SLOWER_GRADE)
	$(MAKE) --no-print-directory check-block-views VIEWS_CHECK_DIR=$(HANDOFF_DIR)/block_views \
	  VIEWS_FLAT_TABLE=$(HANDOFF_DIR)/flat_second_budget/final/flat_timing.csv
	$(MAKE) --no-print-directory check-block-views-slower-grade VIEWS_SLOWER_CHECK_DIR=$(HANDOFF_DIR)/block_views_$(SLOWER_GRADE) \
	  VIEWS_SLOWER_FLAT_TABLE=$(HANDOFF_DIR)/flat_second_budget_$(SLOWER_GRADE)/final/flat_timing.csv
	$(foreach top,$(HANDOFF_OTHER_TOPS),$(call handoff_other_top,$(top)))
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST ! -name GDS_CONTENT -printf '%P\n' | sort | xargs sha256sum > MANIFEST
	cd $(HANDOFF_DIR) && python3 $(CURDIR)/flow/handoff/gds_digest.py mca_top/final.gds mca_antenna/final.gds \
	  $(foreach top,$(HANDOFF_OTHER_TOPS),$(top)/final.gds) > GDS_CONTENT
	@echo "hand-off views in $(HANDOFF_DIR): $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files"
.PHONY: handoff

# PICTURES
# The README's layout pictures, drawn from each level's final DEF and committed.
picture_lefs = $(TECH_LEF) $($1_LEFS)
doc/images/%.png: FORCE
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(TECH_LEF) PICTURE_LEFS="$($*_LEFS)" \
	PICTURE_DEF=$($*_DIR)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  openroad -no_init -exit flow/common/picture.tcl > build/picture_$*.log 2>&1 \
	  || { tail -20 build/picture_$*.log; exit 1; }
PICTURE_RESOLUTION_mca_antenna := 4
PICTURE_RESOLUTION_mca_top     := 12
PICTURE_RESOLUTION_mca_top_c24 := 12
pictures: doc/images/mca_antenna.png $(foreach top,$(TOP_LEVELS),doc/images/$(top).png)
.PHONY: pictures

# POWER BREAKDOWN
# Each level's sign-off power by unit, SRAM port and clock tree, from the sign-off run,
# final netlist and DEF under POWER_BUILD, which may be another build folder. The
# partition's own Liberty view gives the top its instances' pins. The top is CHECK_TOP.
POWER_BUILD   ?= build
POWER_DIR     ?= build/power$(call top_folder,$(CHECK_TOP))
POWER_LIBERTY  = $(CELL_SLOW) $(call macro_slow,$(CHECK_MACROS)) \
                 $(POWER_BUILD)/mca_antenna/abstract/mca_antenna_slow.lib

power-breakdown:
	@$(call require_files,$(POWER_LIBERTY),power breakdown)
	python3 flow/checks/power_breakdown.py --build $(POWER_BUILD) --levels mca_antenna $(CHECK_TOP) --out $(POWER_DIR) \
	  --liberty $(POWER_LIBERTY)

# The partition's power report cut off in the middle of a line must fail.
POWER_FAULT_DIR := $(CHECK_DIR)/power_fault
power-breakdown-fault:
	@rm -rf $(POWER_FAULT_DIR)
	python3 tests/cases/power_breakdown/truncate.py $(POWER_BUILD) $(POWER_FAULT_DIR) mca_antenna
	@if python3 flow/checks/power_breakdown.py --build $(POWER_FAULT_DIR) --levels mca_antenna \
	  --out $(POWER_FAULT_DIR)/out --liberty $(POWER_LIBERTY) > $(POWER_FAULT_DIR)/check.log 2>&1; then \
	  echo "the power breakdown passed a cut power report"; exit 1; fi
	@grep -q '^ERROR: .*instances.tsv:[0-9]*: unparsed line' $(POWER_FAULT_DIR)/check.log \
	  || { echo "the power breakdown failed, but not on the cut line:"; cat $(POWER_FAULT_DIR)/check.log; exit 1; }
	@cat $(POWER_FAULT_DIR)/check.log
	@echo "the cut power report was caught"

# REGISTER LOADS
# The clk cycles in which each register of u_ant0 and of the top's units changes, and
# each clock gate's enabled cycles, over the testbench's workload run. The probe is
# written from the RTL as elaborated and bound into the top, so the testbench runs as
# it stands.
LOADS_DIR     ?= $(POWER_DIR)/loads
LOADS_LIBERTY  = $(CELL_SLOW) $(call macro_slow,$(mca_antenna_MACROS) $(mca_top_MACROS))

register-loads:
	@mkdir -p $(LOADS_DIR)
	python3 flow/checks/register_loads.py probe --out $(LOADS_DIR) --liberty $(LOADS_LIBERTY)
	$(CHECK_SIM_RTL) mca_tb -f tb/mca_tb.f $(LOADS_DIR)/register_loads_probe.sv +test=workload +seed=1 +period_ns=$(CLK_PERIOD_NS) \
	  > $(LOADS_DIR)/workload.log 2>&1 || { tail -20 $(LOADS_DIR)/workload.log; exit 1; }
	python3 flow/checks/register_loads.py report --log $(LOADS_DIR)/workload.log --out $(LOADS_DIR)

# BEFORE AND AFTER
# Power tables of two breakdowns side by side, named by POWER_NAMES.
POWER_BEFORE ?= build/power_before/breakdown.json
POWER_AFTER  ?= $(POWER_DIR)/breakdown.json
POWER_NAMES  ?= before after

power-compare:
	@$(call require_files,$(POWER_BEFORE) $(POWER_AFTER),power comparison)
	@mkdir -p $(POWER_DIR)
	python3 flow/checks/power_compare.py --before $(POWER_BEFORE) --after $(POWER_AFTER) \
	  --names $(POWER_NAMES) --out $(POWER_DIR)/compare.rst

.PHONY: power-breakdown power-breakdown-fault register-loads power-compare
