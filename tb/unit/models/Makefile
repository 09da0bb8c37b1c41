# Model testbenches in Icarus: every case must end as tests/cases/models says
REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/models
CASES := $(REPO)/tests/cases/models

SDRAM := $(REPO)/tb/models/sdram_model.sv tb_sdram_model.sv
FLASH := $(REPO)/tb/models/spi_flash_model.sv tb_flash_model.sv

.PHONY: test sdram flash clean
test: sdram flash

$(BUILD)/sdram_plain.vvp: $(SDRAM)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s tb_sdram_model -o $@ $(SDRAM)

# a board round trip of 3.6 ns, as in the trace testbench
$(BUILD)/sdram_board.vvp: $(SDRAM)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s tb_sdram_model -P tb_sdram_model.BOARD=3.6 -o $@ $(SDRAM)

sdram: $(BUILD)/sdram_plain.vvp $(BUILD)/sdram_board.vvp
	sh run_cases.sh $(CASES)/sdram.txt $(BUILD) sdram

$(BUILD)/flash_plain.vvp: $(FLASH)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s tb_flash_model -o $@ $(FLASH)

flash: $(BUILD)/flash_plain.vvp
	sh run_cases.sh $(CASES)/flash.txt $(BUILD) flash

clean:
	rm -rf $(BUILD)
