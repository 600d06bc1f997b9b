# ----------------------------------------------------------------------------
# sim.mk
# Simulator command and the kit's simulation models
# ----------------------------------------------------------------------------

SIMULATOR   := poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL     := $(firstword $(wildcard tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v) $(KIT_SRAM_MODEL))
CELL_MODELS    := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL)

# Functional cell models without delays or checks. No option sets a start
# value, so every register and memory word starts unknown.
SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
               --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call simulate,file_list,top,log,plusargs)
define simulate
$(PIN) $(SIMULATOR) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1
endef

# The kit's cell models draw hundreds of warnings on their port
# declarations, so only the bench's lines and errors are shown.
# $(call sim_messages,log)
define sim_messages
grep -v -E '(^|: )warning: ' $(1)
endef
