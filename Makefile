# talus-klt build and test

BUILD   ?= build
SEEDS   ?= 1 2 3 4
SEED    ?= 1
TRELLIS ?= /usr/local/share/trellis/database
YOSYS_SHARE ?= $(shell yosys-config --datdir)
NEXTPNR  = nextpnr-ecp5 --85k --package CABGA756 --speed 8
# I/O register and buffer cells that cells_bb.v leaves out
IO_MODELS = tb/models/bb.v tb/models/ifs1p3dx.v tb/models/ofs1p3dx.v tb/models/ofs1p3bx.v
RTL      = $(wildcard rtl/common/*.v rtl/video/*.v rtl/memory/*.v rtl/track/*.v rtl/host/*.v rtl/top/*.v) rtl/channel.v

.PHONY: test lint model-test unit top-test synth pack iologic constraints faults release pnr seeds model clean \
        signoff signoff-crossings signoff-selftest signoff-netlist signoff-coverage signoff-four-state signoff-full-length \
        signoff-worst-rate signoff-netlist-clock-loss signoff-netlist-reset signoff-netlist-reset-qspi

# CI: every check that must pass on every change, side by side
test:
	bash flow/test_all.sh

lint:
	@echo "lint: verilator on talus_top"
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    --timescale 1ns/1ps --top-module talus_top flow/lint.vlt $(YOSYS_SHARE)/ecp5/cells_bb.v $(IO_MODELS) $(RTL)
	@echo "lint: verilator on talus_top as synthesized, with the block RAM and multiplier cells"
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -DSYNTHESIS \
	    --timescale 1ns/1ps --top-module talus_top flow/lint.vlt $(YOSYS_SHARE)/ecp5/cells_bb.v $(IO_MODELS) \
	    tb/signoff/dp16kd.v $(RTL)

model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
	$(MAKE) -C tests/model BUILD=$(abspath $(BUILD))/model-test MODEL_BUILD=$(abspath $(BUILD))/model

unit:
	@for script in tb/unit/*/run.sh; do echo "unit: $$script"; bash $$script || exit 1; done

top-test:
	bash tb/top/run_case.sh verilator basic

synth: $(BUILD)/synth/talus_top.json

# A netlist whose log fails the check is moved aside, so the next make
# synthesizes again instead of taking it as up to date.
$(BUILD)/synth/talus_top.json: $(RTL) flow/synth.ys flow/check_synth_log.py
	@mkdir -p $(BUILD)/synth
	flow/stage.sh $(BUILD)/synth/.stamp $@ "$(RTL) flow/synth.ys" -- \
	    yosys -q -l $(BUILD)/synth/yosys.log flow/synth.ys
	python3 flow/check_synth_log.py $(BUILD)/synth/yosys.log || { mv -f $@ $@.rejected; exit 1; }
	@grep -A40 "=== talus_top ===" $(BUILD)/synth/utilization.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C" || true

constraints: $(BUILD)/synth/talus_top.json
	python3 flow/check_constraints.py $(BUILD)/synth/talus_top.json flow/talus.lpf $(TRELLIS)/ECP5/LFE5U-85F/iodb.json
	python3 flow/check_resets.py $(BUILD)/synth/talus_top.json

pack: $(BUILD)/synth/talus_top.json
	@mkdir -p $(BUILD)/pack
	$(NEXTPNR) --json $(BUILD)/synth/talus_top.json --lpf flow/talus.lpf --pack-only \
	    --write $(BUILD)/pack/talus_top_packed.json --log $(BUILD)/pack/nextpnr.log
	@grep -A30 "Device utilisation" $(BUILD)/pack/nextpnr.log | head -30

# every listed pin register packed into its I/O cell
iologic:
	python3 flow/check_iologic.py --netlist $(BUILD)/pack/talus_top_packed.json --list flow/io_registers.txt

faults:
	python3 flow/faults.py run --build $(BUILD)/faults --jobs 6

# Release: full-size place and route on four seeds, bitstream and sign-off checks
pnr: $(BUILD)/synth/talus_top.json
	bash flow/pnr.sh $(BUILD) $(SEED)

seeds: $(BUILD)/synth/talus_top.json
	@for seed in $(SEEDS); do bash flow/pnr.sh $(BUILD) $$seed > $(BUILD)/pnr-seed$$seed.out 2>&1 & done; wait
	python3 flow/signoff/timing_summary.py $(BUILD) $(SEEDS) --committed $(SEED)

signoff-crossings:
	bash flow/signoff/check_crossings_seeds.sh $(BUILD) $(SEED) $(SEEDS)

signoff-selftest:
	bash flow/signoff/selftest.sh

# The netlist cases share one simulation build, which the first of them makes.
signoff-netlist: $(BUILD)/synth/talus_top.json
	NETLIST_JSON=$(abspath $(BUILD))/synth/talus_top.json bash flow/signoff/netlist_smoke.sh verilator basic

signoff-netlist-clock-loss: $(BUILD)/synth/talus_top.json
	NETLIST_JSON=$(abspath $(BUILD))/synth/talus_top.json bash flow/signoff/netlist_smoke.sh verilator clock_loss_tracking

signoff-netlist-reset: $(BUILD)/synth/talus_top.json
	NETLIST_JSON=$(abspath $(BUILD))/synth/talus_top.json bash flow/signoff/netlist_smoke.sh verilator reset_mid_batch

signoff-netlist-reset-qspi: $(BUILD)/synth/talus_top.json
	NETLIST_JSON=$(abspath $(BUILD))/synth/talus_top.json bash flow/signoff/netlist_smoke.sh verilator reset_qspi

signoff-coverage:
	bash flow/signoff/coverage.sh

signoff-four-state:
	bash flow/signoff/four_state.sh

signoff-full-length:
	bash flow/signoff/full_length.sh

signoff-worst-rate:
	bash flow/signoff/full_length.sh tb/signoff/cases/worst_rate --worst-case

# The seeds and the long simulations run side by side, and the crossings are
# checked on the routed seeds afterwards.
signoff: $(BUILD)/synth/talus_top.json
	$(MAKE) signoff-selftest
	$(MAKE) -j9 seeds signoff-netlist signoff-netlist-clock-loss signoff-netlist-reset signoff-netlist-reset-qspi \
	    signoff-coverage signoff-four-state signoff-full-length signoff-worst-rate
	$(MAKE) signoff-crossings
	@echo "signoff: all checks passed"

# The netlist is built once, then CI and the sign-off run side by side.
release:
	$(MAKE) synth
	$(MAKE) -j2 test signoff
	@echo "release: done"

# Protocol model, outside CI
model:
	$(MAKE) -C formal/murphi model

clean:
	rm -rf $(BUILD)/*
