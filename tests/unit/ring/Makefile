# Ring station, FIFO and reset tests
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
BUILD      := $(BUILD_ROOT)/unit_test/ring

VERILATOR ?= verilator
SEED      ?= 1

RING_RTL := $(addprefix $(RTL_DIR)/,sync_cell.sv rst_sync.sv mem_sp256x32.sv ring_node.sv cdc_fifo.sv cdc_handshake.sv cfg.sv) \
            $(ROOT)/macros/fakeram7_256x32.v
FIFO_RTL := $(addprefix $(RTL_DIR)/,sync_cell.sv rst_sync.sv cdc_fifo.sv)

# Every flop and memory word starts random, as after power-up.
RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

.PHONY: test ring fifo clean

test: ring fifo

ring: $(BUILD)/ring/L8/Vtb_ring $(BUILD)/ring/L5/Vtb_ring $(BUILD)/ring/L4/Vtb_ring
	$(BUILD)/ring/L8/Vtb_ring $(RANDOM_START)
	$(BUILD)/ring/L5/Vtb_ring $(RANDOM_START)
	$(BUILD)/ring/L4/Vtb_ring $(RANDOM_START)

fifo: $(BUILD)/fifo/Vtb_cdc_fifo
	$(BUILD)/fifo/Vtb_cdc_fifo $(RANDOM_START)
	$(BUILD)/fifo/Vtb_cdc_fifo $(RANDOM_START) +write_period=0.7 +read_period=5.0
	$(BUILD)/fifo/Vtb_cdc_fifo $(RANDOM_START) +write_period=1.3 +read_period=1.1

$(BUILD)/ring/L%/Vtb_ring: $(RING_RTL) tb_ring.sv
	mkdir -p $(BUILD)/ring/L$*
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique -GLIST_SIZE=$* \
	  --top-module tb_ring -Mdir $(BUILD)/ring/L$* $(RING_RTL) tb_ring.sv >$(BUILD)/ring/L$*/build.log

$(BUILD)/fifo/Vtb_cdc_fifo: $(FIFO_RTL) tb_cdc_fifo.sv
	mkdir -p $(BUILD)/fifo
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tb_cdc_fifo -Mdir $(BUILD)/fifo $(FIFO_RTL) tb_cdc_fifo.sv >$(BUILD)/fifo/build.log

clean:
	rm -rf $(BUILD)
