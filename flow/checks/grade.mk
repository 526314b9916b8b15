# SPEED GRADE TIMING
# The routed databases of GRADE_BUILD timed with clk at GRADE_PERIOD_NS, and every other
# constraint as it stands: the partition alone, the top alone with the partition by its
# Liberty views, and both levels flat as the flat check links them. Nothing is built.
# Each session is a target of its own, so make -j runs several side by side.
GRADE_PERIOD_NS ?= $(CLK_PERIOD_NS)
GRADE_BUILD     ?= build
GRADE_OUT       ?= build/grade/timing_$(subst .,p,$(GRADE_PERIOD_NS))

# The levels alone take sign-off's own extraction from a make signoff run of the same
# build, so that they give sign-off's slack; GRADE_PARASITICS=flow takes the router's
# SPEF instead, which the flat sessions always read.
GRADE_PARASITICS ?= signoff
GRADE_EXTRACTION_slow := slow_1p08V_125C
GRADE_EXTRACTION_fast := fast_1p32V_m40C
grade_spef = $(if $(filter signoff,$(GRADE_PARASITICS)),$(GRADE_BUILD)/signoff/$1/parasitics/$(GRADE_EXTRACTION_$2).spef,$(GRADE_BUILD)/$1/final_$2.spef)

# Paths are kept for every endpoint within the window of failing, setup and hold.
GRADE_SETUP_WINDOW_NS ?= 1.0
GRADE_HOLD_WINDOW_NS  ?= 0.15
GRADE_WINDOWS = GRADE_SETUP_WINDOW_NS=$(GRADE_SETUP_WINDOW_NS) GRADE_HOLD_WINDOW_NS=$(GRADE_HOLD_WINDOW_NS)

GRADE_ALONE   := partition top
GRADE_FLAT    := func edges scan_shift
GRADE_SESSIONS := $(foreach level,$(GRADE_ALONE),$(foreach corner,$(FLAT_CORNERS),alone/$(level)_func_$(corner))) \
                  $(foreach mode,$(GRADE_FLAT),$(foreach corner,$(FLAT_CORNERS),flat/$(mode)_$(corner)))

grade_libs_partition = $(call corner_libs,$1)
grade_libs_top       = $(PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_$1).lib \
                       $(foreach m,$(mca_top_MACROS),$(call view,lib/$m_$(CHECK_MACRO_$1).lib)) \
                       $(GRADE_BUILD)/mca_antenna/abstract/mca_antenna_$1.lib
grade_design_partition = mca_antenna
grade_design_top       = mca_top

# $1 is the level and $2 the corner.
define grade_alone
$(GRADE_OUT)/alone/$1_func_$2.rpt: FORCE
	@$$(call require_files,$(GRADE_BUILD)/$(grade_design_$1)/final.v $(call grade_spef,$(grade_design_$1),$2) \
	  $(call grade_libs_$1,$2),speed grade timing)
	@mkdir -p $$(@D)
	GRADE_LEVEL=$1 GRADE_MODE=func $(GRADE_WINDOWS) GRADE_CORNER=$2 GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) GRADE_THREADS=$(THREADS) \
	GRADE_LIBS="$(call grade_libs_$1,$2)" GRADE_NETLIST=$(GRADE_BUILD)/$(grade_design_$1)/final.v \
	GRADE_TOP=$(grade_design_$1) GRADE_SDC=constraints/$(grade_design_$1).func.sdc \
	GRADE_SPEF=$(call grade_spef,$(grade_design_$1),$2) GRADE_REPORT=$$@.new GRADE_PATHS=$(GRADE_OUT)/alone/$1_func_$2 \
	  $(CHECK_TIMER) flow/checks/grade_timing.tcl > $(GRADE_OUT)/alone/$1_func_$2.log 2>&1 \
	  || { tail -20 $(GRADE_OUT)/alone/$1_func_$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(GRADE_OUT)/alone/$1_func_$2.log; then echo "speed grade timing: a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@

endef

# $1 is the mode and $2 the corner. The flat check's report goes beside the session's own.
define grade_flat
$(GRADE_OUT)/flat/$1_$2.grade: FORCE
	@$$(call require_files,$(GRADE_BUILD)/mca_antenna/final.v $(GRADE_BUILD)/mca_top/final.v \
	  $(GRADE_BUILD)/mca_antenna/final_$2.spef $(GRADE_BUILD)/mca_top/final_$2.spef,speed grade timing)
	@mkdir -p $$(@D)
	GRADE_LEVEL=flat GRADE_MODE=$1 $(GRADE_WINDOWS) GRADE_CORNER=$2 GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
	FLAT_THREADS=$(THREADS) FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_LIBS="$(call flat_libs,$2)" FLAT_TOP=mca_top \
	FLAT_PARTITION_NETLIST=$(GRADE_BUILD)/mca_antenna/final.v FLAT_TOP_NETLIST=$(GRADE_BUILD)/mca_top/final.v \
	FLAT_SDC=$(FLAT_SDC_$1) FLAT_TOP_SPEF=$(GRADE_BUILD)/mca_top/final_$2.spef \
	$(if $(filter edges,$1),FLAT_NEIGHBOUR_NS=$(NEIGHBOUR_LATENCY_$2)) \
	FLAT_PARTITION_SPEF=$(GRADE_BUILD)/mca_antenna/final_$2.spef FLAT_REPORT=$(GRADE_OUT)/flat/$1_$2.rpt \
	GRADE_REPORT=$$@.new GRADE_PATHS=$(GRADE_OUT)/flat/$1_$2 \
	  $(CHECK_TIMER) flow/checks/grade_timing.tcl > $(GRADE_OUT)/flat/$1_$2.log 2>&1 \
	  || { tail -20 $(GRADE_OUT)/flat/$1_$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(GRADE_OUT)/flat/$1_$2.log; then echo "speed grade timing: a constraint matches nothing"; exit 1; fi
	@mv $$@.new $$@

endef

$(foreach level,$(GRADE_ALONE),$(foreach corner,$(FLAT_CORNERS),$(eval $(call grade_alone,$(level),$(corner)))))
$(foreach mode,$(GRADE_FLAT),$(foreach corner,$(FLAT_CORNERS),$(eval $(call grade_flat,$(mode),$(corner)))))

GRADE_REPORTS := $(foreach level,$(GRADE_ALONE),$(foreach corner,$(FLAT_CORNERS),$(GRADE_OUT)/alone/$(level)_func_$(corner).rpt)) \
                 $(foreach mode,$(GRADE_FLAT),$(foreach corner,$(FLAT_CORNERS),$(GRADE_OUT)/flat/$(mode)_$(corner).grade))

# The flat check's own judgement of the flat sessions, which fails at a shorter period, then
# the endpoints by class.
grade-timing: $(GRADE_REPORTS)
	python3 flow/checks/flat_report.py --budgets $(FLAT_BUDGETS) --reports $(GRADE_OUT)/flat \
	  --parasitics extracted --rst $(GRADE_OUT)/flat/flat_timing.rst --csv $(GRADE_OUT)/flat/flat_timing.csv \
	  --neighbour "$(NEIGHBOUR_LATENCY_slow) ns at the slow corner and $(NEIGHBOUR_LATENCY_fast) ns at the fast corner" \
	  --period $(GRADE_PERIOD_NS) > $(GRADE_OUT)/flat/flat_timing.log || true
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(GRADE_OUT)/flat/flat_timing.log \
	  || { echo "speed grade timing: the flat report did not finish"; cat $(GRADE_OUT)/flat/flat_timing.log; exit 1; }
	python3 flow/checks/grade_report.py --sessions $(GRADE_OUT) --period $(GRADE_PERIOD_NS) \
	  --parasitics $(GRADE_PARASITICS) --table $(GRADE_OUT)/grade.rst --csv $(GRADE_OUT)/grade.csv

.PHONY: grade-timing

# A copy of the sessions with a path report line spoiled, and one with a path taken out,
# must each fail the class report.
GRADE_FAULT_DIR := build/grade/fault
GRADE_FAULT_REPORT = python3 flow/checks/grade_report.py --sessions $(GRADE_FAULT_DIR)/$1 --period $(GRADE_PERIOD_NS) \
  --parasitics $(GRADE_PARASITICS) --table $(GRADE_FAULT_DIR)/$1/grade.rst --csv $(GRADE_FAULT_DIR)/$1/grade.csv \
  > $(GRADE_FAULT_DIR)/$1.log 2>&1
grade-timing-fault:
	@$(call require_files,$(GRADE_REPORTS) $(GRADE_OUT)/alone/partition_func_slow_max.rpt,speed grade fault)
	@rm -rf $(GRADE_FAULT_DIR)
	@for case in spoiled missing; do mkdir -p $(GRADE_FAULT_DIR)/$$case; cp -r $(GRADE_OUT)/alone $(GRADE_OUT)/flat $(GRADE_FAULT_DIR)/$$case/; done
	sed -i '0,/ library setup time$$/s//   library set up/' $(GRADE_FAULT_DIR)/spoiled/alone/partition_func_slow_max.rpt
	sed -i '1,/ slack (/d' $(GRADE_FAULT_DIR)/missing/alone/top_func_slow_max.rpt
	@if $(call GRADE_FAULT_REPORT,spoiled); then echo "the class report read a spoiled path line"; exit 1; fi
	@grep -q '^ERROR: .*partition_func_slow_max.rpt:[0-9]*: line not understood: .*library set up' $(GRADE_FAULT_DIR)/spoiled.log \
	  || { echo "the class report failed, but not on the spoiled line:"; cat $(GRADE_FAULT_DIR)/spoiled.log; exit 1; }
	@if $(call GRADE_FAULT_REPORT,missing); then echo "the class report passed a path report that lacks a path"; exit 1; fi
	@grep -q '^ERROR: alone/top_func_slow: [0-9]* paths reported for [0-9]* endpoints' $(GRADE_FAULT_DIR)/missing.log \
	  || { echo "the class report failed, but not on the missing path:"; cat $(GRADE_FAULT_DIR)/missing.log; exit 1; }
	@cat $(GRADE_FAULT_DIR)/spoiled.log $(GRADE_FAULT_DIR)/missing.log

.PHONY: grade-timing-fault
