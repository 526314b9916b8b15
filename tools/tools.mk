# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN     := $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

# PLACE AND ROUTE
PNR         := laypnr
PNR_RUN     := $(PNR) -exit
PNR_VERSION := $(shell $(PNR) -version 2>&1 | tail -1)

# Warnings that mean a constraint names nothing or does nothing. A stage whose log
# holds one of them fails.
PNR_UNMATCHED := STA-0138|STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-9730|STA-9736

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -1)
EQUIV_RUN     := tools/equiv.sh
EQUIV_WALL_S  := 3000

# SIMULATION
SIM := poppy

# PATCH SYNTHESIS
# $1 is the top, $2 the source, $3 the Liberty, $4 the cells that may not be used, $5 the
# period in ps and $6 the output folder. Registers keep their polarity.
patch_synth = $(SYNTH) --top $1 --lib $3 $(foreach cell,$4,--dont-use $(cell)) --period $5 --effort 4 \
              --goal balanced --same-polarity -o $6/netlist.v --stat $6/cells.rpt $2
