PYTHON ?= python3
SIM_WORK ?= build/sims

CARRIER_NETLIST ?= build/upe_carrier/results/final.v
CARRIER_CHAIN_REPORT ?= build/upe_carrier/results/scan_chains.rpt
TOP_NETLIST ?= build/shrimp_upe/results/final.v
TOP_CHAIN_REPORT ?= build/shrimp_upe/results/scan_chains.rpt

# partition c carries top chains 4c to 4c+3
CARRIER_CHAIN_OFFSETS = 0,4,8,12,16,20,24,28

# Icarus gives four states and takes about 16 minutes at the top. Verilator's
# hierarchical build of the routed top stopped at link time (undefined
# Vupe_carrier symbols), so the top runs in Icarus as well.
SCAN_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= icarus

SCAN_SHIFT_INPUTS = --hold scan_en=1 --hold test_mode=1 --hold rst_n=1
SCAN_SIM = $(PYTHON) scripts/scan_sim.py $(SCAN_SHIFT_INPUTS)
SCAN_BREAK = $(PYTHON) scripts/scan_break.py --netlist $(CARRIER_NETLIST) --chains $(CARRIER_CHAIN_REPORT)
FOUR_STATE = $(PYTHON) scripts/four_state.py
FOUR_STATE_BAD = $(SIM_WORK)/four_state_bad

.PHONY: scan-sim-upe_carrier scan-sim-shrimp_upe scan-sim-bad four-state four-state-bad regs-reset-sim

# scan shift through every chain
scan-sim-upe_carrier:
	$(SCAN_SIM) --simulator $(SCAN_SIMULATOR) --netlist $(CARRIER_NETLIST) --chains $(CARRIER_CHAIN_REPORT) \
		--work $(SIM_WORK)/scan_upe_carrier

scan-sim-shrimp_upe:
	$(SCAN_SIM) --simulator $(SCAN_TOP_SIMULATOR) --hold reg_rst_n=1 \
		--netlist $(TOP_NETLIST) --netlist $(CARRIER_NETLIST) \
		--chains $(TOP_CHAIN_REPORT) --chains $(CARRIER_CHAIN_REPORT):$(CARRIER_CHAIN_OFFSETS) \
		--work $(SIM_WORK)/scan_shrimp_upe

# the partition with a cut link, and with the links of two chains swapped
scan-sim-bad:
	$(SCAN_BREAK) --mode cut --out $(SIM_WORK)/scan_bad/cut.v
	! $(SCAN_SIM) --simulator $(SCAN_SIMULATOR) --netlist $(SIM_WORK)/scan_bad/cut.v \
		--chains $(CARRIER_CHAIN_REPORT) --work $(SIM_WORK)/scan_bad/cut
	$(SCAN_BREAK) --mode swap --out $(SIM_WORK)/scan_bad/swap.v
	! $(SCAN_SIM) --simulator $(SCAN_SIMULATOR) --netlist $(SIM_WORK)/scan_bad/swap.v \
		--chains $(CARRIER_CHAIN_REPORT) --work $(SIM_WORK)/scan_bad/swap

# no unknown control output after reset, from an all-unknown start
four-state:
	$(FOUR_STATE) --level upe_carrier --work $(SIM_WORK)/four_state_upe_carrier
	$(FOUR_STATE) --level shrimp_upe --work $(SIM_WORK)/four_state_shrimp_upe

# the ingress ready register without its reset
four-state-bad:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	sed -i "/if (!rst_sync_n) begin/{n;/ready_q <= 1'b0;/d}" $(FOUR_STATE_BAD)/rtl/upe_ingress.sv
	! cmp -s rtl/upe_ingress.sv $(FOUR_STATE_BAD)/rtl/upe_ingress.sv
	! $(FOUR_STATE) --level upe_carrier --rtl $(FOUR_STATE_BAD)/rtl --work $(FOUR_STATE_BAD)/upe_carrier
	! $(FOUR_STATE) --level shrimp_upe --rtl $(FOUR_STATE_BAD)/rtl --work $(FOUR_STATE_BAD)/shrimp_upe

# The register port's own bench releases the register side's reset synchronizer
# an edge before or after the crossing's, which the top's bench cannot do
# without reaching inside the design. REGS_RESET_RTL points it at another copy
# of the RTL.
REGS_RESET_RTL ?= rtl
REGS_RESET_WORK = $(SIM_WORK)/regs_reset
REGS_RESET_FILES = $(REGS_RESET_RTL)/upe_pkg.sv tb/upe_bench_pkg.sv tb/models/asap7_icg.sv $(REGS_RESET_RTL)/upe_reset_sync.sv \
	$(REGS_RESET_RTL)/upe_sync.sv $(REGS_RESET_RTL)/upe_clock_gate.sv $(REGS_RESET_RTL)/upe_regs.sv tb/regs_reset_tb.sv

regs-reset-sim:
	rm -rf $(REGS_RESET_WORK)
	mkdir -p $(REGS_RESET_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--Mdir $(REGS_RESET_WORK) -o regs_reset_tb --top-module regs_reset_tb $(REGS_RESET_FILES) > /dev/null
	$(REGS_RESET_WORK)/regs_reset_tb
