# TOP LEVEL
mca_top_BUILD    ?= build/mca_top
mca_top_MACROS   := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
mca_top_SOURCES  ?= rtl/mca_top.sv $(sort $(wildcard rtl/top_*.sv)) \
                    rtl/mca_sram_sp1024x32.sv rtl/mca_sram_sp512x32.sv \
                    rtl/mca_clock_gate.sv rtl/mca_sync.sv rtl/mca_reset_sync.sv rtl/mca_antenna.sv
mca_top_BLACKBOX := mca_antenna
mca_top_SDC      := constraints/mca_top.func.sdc

$(eval $(call level_rules,mca_top))

# PARTITION VIEWS
# The partition enters the top as its abstract, a LEF and one Liberty file a corner,
# written from its latest placed database. Another folder of views may be named.
mca_top_VIEWS   ?= $(mca_antenna_DIR)/abstract
mca_top_LEFS    += $(mca_top_VIEWS)/mca_antenna.lef
mca_top_LIBS    += $(mca_top_VIEWS)/mca_antenna_slow.lib
mca_top_FLOW_INPUTS += flow/mca_top/settings.tcl flow/mca_top/scan_chains.tcl

$(mca_top_DIR)/synth.stamp $(mca_top_DIR)/floorplan.stamp: \
  $(mca_top_VIEWS)/mca_antenna.lef $(mca_top_VIEWS)/mca_antenna_slow.lib

ABSTRACT_CORNERS := slow typ fast
CELL_LIB_slow    := slow_1p08V_125C
CELL_LIB_typ     := typ_1p20V_25C
CELL_LIB_fast    := fast_1p32V_m40C
MACRO_LIB_slow   := slow_1p08V_125C
MACRO_LIB_typ    := typ_1p20V_25C
MACRO_LIB_fast   := fast_1p32V_m55C
corner_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_LIB_$1).lib \
              $(foreach m,$(mca_antenna_MACROS),$(call view,lib/$m_$(MACRO_LIB_$1).lib))

mca_antenna_ABSTRACT_STAGE ?= place
mca_antenna_CLOCK_TREE     ?= 0
mca_antenna_ABSTRACT_FROM   = $(mca_antenna_DIR)/$(mca_antenna_ABSTRACT_STAGE).odb

$(mca_antenna_DIR)/abstract.stamp: FORCE $(mca_antenna_ABSTRACT_FROM)
	$(call stamp,$@,$(mca_antenna_ABSTRACT_FROM) flow/mca_top/abstract.tcl $(mca_antenna_SDC) \
	  $(foreach c,$(ABSTRACT_CORNERS),$(call corner_libs,$c)) $(mca_antenna_FLOW_INPUTS),\
	  $(mca_antenna_FLOW_SETTINGS) $(mca_antenna_CLOCK_TREE))

$(mca_antenna_DIR)/abstract/mca_antenna.lef $(foreach c,$(ABSTRACT_CORNERS),$(mca_antenna_DIR)/abstract/mca_antenna_$c.lib) &: \
  $(mca_antenna_DIR)/abstract.stamp
	@mkdir -p $(mca_antenna_DIR)/abstract
	$(foreach c,$(ABSTRACT_CORNERS),\
	  $(mca_antenna_FLOW_ENV) FLOW_LIBS="$(call corner_libs,$c)" ABSTRACT_CORNER=$c \
	  ABSTRACT_DB=$(mca_antenna_ABSTRACT_FROM) ABSTRACT_SDC=$(mca_antenna_SDC) \
	  ABSTRACT_VIEWS=$(abspath $(mca_antenna_DIR)/abstract) ABSTRACT_CLOCK_TREE=$(mca_antenna_CLOCK_TREE) \
	  $(PNR_RUN) flow/mca_top/abstract.tcl > $(mca_antenna_DIR)/abstract/$c.log 2>&1 \
	  || { tail -30 $(mca_antenna_DIR)/abstract/$c.log; rm -f $(mca_antenna_DIR)/abstract/mca_antenna_$c.lib; exit 1; };)
	@test -s $(mca_antenna_DIR)/abstract/mca_antenna.lef || { echo "abstract: no LEF written"; exit 1; }

abstract-mca_antenna: $(mca_antenna_DIR)/abstract/mca_antenna.lef
.PHONY: abstract-mca_antenna

# SCAN SHIFT MODE
$(mca_top_DIR)/scan_shift.stamp: FORCE $(mca_top_DIR)/place.odb
	$(call stamp,$@,$(mca_top_DIR)/place.odb constraints/mca_top.scan_shift.sdc $(mca_top_FLOW_INPUTS),$(mca_top_FLOW_SETTINGS))
$(mca_top_DIR)/place_scan_shift.rpt: $(mca_top_DIR)/scan_shift.stamp
	$(mca_top_FLOW_ENV) FLOW_SDC=constraints/mca_top.scan_shift.sdc FLOW_REPORT=$(abspath $@) \
	  $(PNR_RUN) flow/common/mode_check.tcl > $(mca_top_DIR)/place_scan_shift.log 2>&1 \
	  || { tail -30 $(mca_top_DIR)/place_scan_shift.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(mca_top_DIR)/place_scan_shift.log; then \
	  echo "scan_shift: a constraint matches nothing"; rm -f $@; exit 1; fi

# FLOORPLAN AND SCAN CHECK
# The partition's utilization is judged on its floorplan, all else on the placed designs.
CHECK_RUN = $(PNR_RUN) flow/checks/floorplan_check.tcl
check_level = CHECK_LEVEL=$1 CHECK_STAGE=$2 CHECK_DB=$3 CHECK_UTILIZATION=$(mca_antenna_UTILIZATION) \
              CHECK_FAULT=$4 $(CHECK_RUN)

check-floorplan: $(mca_top_DIR)/place.odb $(mca_antenna_DIR)/floorplan.odb $(mca_antenna_DIR)/place.odb
	@status=0; \
	$(call check_level,mca_antenna,floorplan,$(mca_antenna_DIR)/floorplan.odb,) > $(mca_top_DIR)/check_partition_floorplan.log 2>&1 || status=1; \
	$(call check_level,mca_antenna,place,$(mca_antenna_DIR)/place.odb,) > $(mca_top_DIR)/check_partition.log 2>&1 || status=1; \
	$(call check_level,mca_top,place,$(mca_top_DIR)/place.odb,) > $(mca_top_DIR)/check_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL) |passed,|rror' $(mca_top_DIR)/check_partition_floorplan.log \
	  $(mca_top_DIR)/check_partition.log $(mca_top_DIR)/check_top.log; \
	exit $$status

# The check must fail on a spoiled floorplan: one partition mirrored and one channel
# widened past the plan's limit.
CHECK_FAULT_CASE := tests/cases/floorplan_check/spoiled_top.tcl
check-floorplan-fault: $(mca_top_DIR)/place.odb
	@if $(call check_level,mca_top,place,$(mca_top_DIR)/place.odb,$(CHECK_FAULT_CASE)) > $(mca_top_DIR)/check_fault.log 2>&1; then \
	  echo "the check passed the spoiled floorplan of $(CHECK_FAULT_CASE)"; exit 1; fi
	@grep -q '^FAIL mca_top:orientation/u_ant2 ' $(mca_top_DIR)/check_fault.log \
	  && grep -q '^FAIL mca_top:channel/u_ant3 ' $(mca_top_DIR)/check_fault.log \
	  || { echo "the check failed, but not on the spoiled items:"; grep -E '^FAIL|rror' $(mca_top_DIR)/check_fault.log; exit 1; }
	@grep -E '^FAIL' $(mca_top_DIR)/check_fault.log
	@echo "the spoiled floorplan was caught"

.PHONY: check-floorplan check-floorplan-fault
