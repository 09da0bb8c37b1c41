# DP16KD model: directed checks, and the pod's RAM styles through synthesis against their RTL;
# EHXPLLL model: the phases of the pod's SDRAM clocks

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/netlist/unit
CELLS := /usr/local/share/yosys/ecp5
export TMPDIR ?= /tmp

MODEL    := $(ROOT)/sim/ecp5/DP16KD.v
DIRECTED := $(MODEL) dp16kd_pins.sv tb_dp16kd.sv
# cells_sim.v declares DP16KD as a black box, so its two included files are read instead
NETLIST_CELLS := -DNO_INCLUDES $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh $(MODEL)

.PHONY: all directed directed-verilator directed-wrong styles styles-wrong pll pll-wrong clean
all: directed directed-verilator directed-wrong styles styles-wrong pll pll-wrong

# A run passes on its RESULT: PASS line only.
directed: | $(BUILD)
	iverilog -g2012 -s tb_dp16kd -o $(BUILD)/dp16kd.vvp $(DIRECTED)
	vvp -n $(BUILD)/dp16kd.vvp > $(BUILD)/dp16kd.log 2>&1 || true
	grep -E "FAIL|passed" $(BUILD)/dp16kd.log
	grep -q "^RESULT: PASS" $(BUILD)/dp16kd.log

directed-verilator: | $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module tb_dp16kd -Mdir $(BUILD)/vl_dp16kd -o tb_dp16kd $(DIRECTED) > $(BUILD)/vl_dp16kd.log 2>&1 \
	  || { grep "%Error" $(BUILD)/vl_dp16kd.log | head; exit 1; }
	$(BUILD)/vl_dp16kd/tb_dp16kd > $(BUILD)/vl_dp16kd_run.log 2>&1 || true
	grep -E "FAIL|note|passed" $(BUILD)/vl_dp16kd_run.log
	grep -q "^RESULT: PASS" $(BUILD)/vl_dp16kd_run.log

# READBEFOREWRITE expected to act as NORMAL: must fail on that check
directed-wrong: directed
	vvp -n $(BUILD)/dp16kd.vvp +wrong_writemode > $(BUILD)/dp16kd_wrong.log 2>&1 || true
	grep -q "FAIL: r1 write leaves DOA at 2a5a5 as NORMAL would" $(BUILD)/dp16kd_wrong.log \
	  || { echo "wrong write mode expectation was not caught"; exit 1; }
	grep -E "FAIL|passed" $(BUILD)/dp16kd_wrong.log

$(BUILD)/ram_styles_netlist.v: ram_styles.sv | $(BUILD)
	yosys -q -l $(BUILD)/ram_styles_synth.log -p "read_slang ram_styles.sv --top ram_styles; \
	  synth_ecp5 -top ram_styles -nowidelut; rename ram_styles ram_styles_netlist; \
	  tee -q -o $(BUILD)/ram_styles_stat.txt stat; write_verilog -noattr $@"
	grep -qE "^ +7 +DP16KD" $(BUILD)/ram_styles_stat.txt || { echo "ram_styles: expected 7 DP16KD"; exit 1; }

styles: $(BUILD)/ram_styles_netlist.v
	iverilog -g2012 -s tb_ram_styles -o $(BUILD)/styles.vvp $(NETLIST_CELLS) ram_styles.sv $< tb_ram_styles.sv
	vvp -n $(BUILD)/styles.vvp > $(BUILD)/styles.log 2>&1 || true
	grep -E "FAIL|passed" $(BUILD)/styles.log
	grep -q "^RESULT: PASS" $(BUILD)/styles.log

# The same netlist with an output register on every read port must fail.
styles-wrong: $(BUILD)/ram_styles_netlist.v
	sed 's/REGMODE_B("NOREG")/REGMODE_B("OUTREG")/' $< > $(BUILD)/ram_styles_wrong.v
	iverilog -g2012 -s tb_ram_styles -o $(BUILD)/styles_wrong.vvp $(NETLIST_CELLS) ram_styles.sv \
	  $(BUILD)/ram_styles_wrong.v tb_ram_styles.sv
	vvp -n $(BUILD)/styles_wrong.vvp +cycles=500 > $(BUILD)/styles_wrong.log 2>&1 || true
	grep -q "FAIL: log: netlist" $(BUILD)/styles_wrong.log && ! grep -q "^RESULT: PASS" $(BUILD)/styles_wrong.log \
	  || { echo "netlist with output registers was not caught"; exit 1; }
	grep -E "passed" $(BUILD)/styles_wrong.log

# The clocks of rtl/top/clocks.sv: clk_dq7 0.833 ns and clk_sdram_pin 4.0 ns after clk_sdram.
# A copy with CLKOS3_FPHASE at 0 puts clk_dq7 on clk_sdram and must fail.
PLL := $(ROOT)/sim/ecp5/EHXPLLL.v $(ROOT)/sim/ecp5/DCCA.v
pll: | $(BUILD)
	iverilog -g2012 -s tb_pll_phase -o $(BUILD)/pll.vvp $(PLL) $(ROOT)/rtl/top/clocks.sv tb_pll_phase.sv
	vvp -n $(BUILD)/pll.vvp > $(BUILD)/pll.log 2>&1 || true
	grep -E "clk_dq7|clk_sdram_pin|FAIL" $(BUILD)/pll.log
	grep -q "^RESULT: PASS" $(BUILD)/pll.log

pll-wrong: | $(BUILD)
	sed 's/CLKOS3_FPHASE(5)/CLKOS3_FPHASE(0)/' $(ROOT)/rtl/top/clocks.sv > $(BUILD)/clocks_wrong.sv
	! cmp -s $(BUILD)/clocks_wrong.sv $(ROOT)/rtl/top/clocks.sv
	iverilog -g2012 -s tb_pll_phase -o $(BUILD)/pll_wrong.vvp $(PLL) $(BUILD)/clocks_wrong.sv tb_pll_phase.sv
	vvp -n $(BUILD)/pll_wrong.vvp > $(BUILD)/pll_wrong.log 2>&1 || true
	grep "^FAIL clk_dq7 after clk_sdram$$" $(BUILD)/pll_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/pll_wrong.log

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
