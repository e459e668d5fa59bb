# PROJECT CHECKS
# The checks that the sign-off command leaves to the project. They read the
# final stage unless CHECK_STAGE names an earlier one (3_place, 4_cts,
# 5_route), whose netlists and estimated parasitics are then written from the
# databases under build/checks/<stage>/. Each check prints FIGURE lines and
# keeps its output in build/checks/<stage>/<check>.txt.

CHECK_STAGE ?= 6_final
CHECK_DIR := $(BUILD)/checks/$(CHECK_STAGE)
CHECK_PYTHON ?= python3
CHECK_TILE_DB := $(BUILD)/ivh_tile/$(CHECK_STAGE).odb
CHECK_TOP_DB := $(BUILD)/ivh_top/$(CHECK_STAGE).odb
CHECK_TILE_CHAINS := $(BUILD)/ivh_tile/reports/scan_chains.txt
CHECK_TOP_CHAINS := $(BUILD)/ivh_top/reports/scan_chains.txt
check_log = set -o pipefail; mkdir -p $(CHECK_DIR); $(1) 2>&1 | tee $(CHECK_DIR)/$(2).txt

# Extracted parasitics of the final stage, one file a corner.
CHECK_SPEF_TILE ?= $(BUILD)/ivh_tile/6_final_{corner}.spef
CHECK_SPEF_TOP ?= $(BUILD)/ivh_top/6_final_{corner}.spef

ifeq ($(CHECK_STAGE),6_final)
CHECK_TILE_NETLIST := $(BUILD)/ivh_tile/6_final.v
CHECK_TOP_NETLIST := $(BUILD)/ivh_top/6_final.v
FLAT_PARASITIC_FILES := $(subst {corner},ss,$(CHECK_SPEF_TILE) $(CHECK_SPEF_TOP)) \
  $(subst {corner},ff,$(CHECK_SPEF_TILE) $(CHECK_SPEF_TOP))
FLAT_PARASITICS := --tile-spef '$(CHECK_SPEF_TILE)' --top-spef '$(CHECK_SPEF_TOP)'
else
CHECK_TILE_NETLIST := $(CHECK_DIR)/ivh_tile.v
CHECK_TOP_NETLIST := $(CHECK_DIR)/ivh_top.v
FLAT_PARASITIC_FILES := $(CHECK_DIR)/ivh_tile.spef $(CHECK_DIR)/ivh_top.spef
FLAT_PARASITICS := --tile-spef $(CHECK_DIR)/ivh_tile.spef --top-spef $(CHECK_DIR)/ivh_top.spef --estimated
endif
ifeq ($(CHECK_STAGE),3_place)
FLAT_PARASITICS += --ideal-clocks
endif

# Netlists and estimated parasitics of a stage without its own.
$(CHECK_DIR)/%.v: $(BUILD)/%/$(CHECK_STAGE).odb $(call stamp,checks_netlist,scripts/write_netlist.tcl)
	mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(OPENROAD_TCL) scripts/write_netlist.tcl > $(@D)/$*.netlist.log 2>&1

$(CHECK_DIR)/%.spef: $(BUILD)/%/$(CHECK_STAGE).odb $(TILE_VIEWS)/ivh_tile.lef \
    $(call stamp,checks_spef,scripts/estimate_spef.tcl $(PLATFORM_SCRIPTS))
	mkdir -p $(@D)
	CORNER=SS MACRO_LIBS_SS=$(TILE_VIEWS)/ivh_tile_ss.lib INPUT_DB=$< OUTPUT_SPEF=$@ \
	  $(OPENROAD_TCL) scripts/estimate_spef.tcl > $(@D)/$*.spef.log 2>&1

CHECK_NETLISTS := $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
SIM_SCRIPTS := scripts/gate_sim.py scripts/xsim_top.vh

.PHONY: checks check-scan check-xreset check-power-cycle check-flat-timing check-clamps check-targets checks-bad
checks: check-scan check-xreset check-power-cycle check-flat-timing check-clamps check-tile-outputs check-targets check-upf

check-scan: $(CHECK_NETLISTS) $(CHECK_TILE_CHAINS) $(CHECK_TOP_CHAINS)
	$(call check_log,$(CHECK_PYTHON) scripts/scan_shift_sim.py --level tile --netlist $(CHECK_TILE_NETLIST) \
	  --chains $(CHECK_TILE_CHAINS) --work $(CHECK_DIR)/scan_tile,scan_tile)
	$(call check_log,$(CHECK_PYTHON) scripts/scan_shift_sim.py --level top --netlist $(CHECK_TOP_NETLIST) \
	  --chains $(CHECK_TOP_CHAINS) --tile-netlist $(CHECK_TILE_NETLIST) --tile-chains $(CHECK_TILE_CHAINS) \
	  --work $(CHECK_DIR)/scan_top,scan_top)

check-xreset: $(CHECK_NETLISTS)
	$(call check_log,$(CHECK_PYTHON) scripts/reset_xsim.py --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --work $(CHECK_DIR)/reset_xsim,reset_xsim)

check-power-cycle: $(CHECK_NETLISTS)
	$(call check_log,$(CHECK_PYTHON) scripts/power_cycle_xsim.py --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --work $(CHECK_DIR)/power_cycle_xsim,power_cycle_xsim)

check-flat-timing: $(CHECK_NETLISTS) $(FLAT_PARASITIC_FILES)
	$(call check_log,$(CHECK_PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) $(FLAT_PARASITICS) --jobs $(THREADS) \
	  --work $(CHECK_DIR)/flat_timing,flat_timing)

check-clamps: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TOP_DB)
	$(call check_log,$(OPENROAD_PY) scripts/check_clamps.py --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --database $(CHECK_TOP_DB),clamps)

.PHONY: check-tile-outputs
check-tile-outputs: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call check_log,$(CHECK_PYTHON) scripts/check_tile_outputs.py --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST),tile_outputs)

check-targets: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	$(call check_log,$(OPENROAD_PY) scripts/check_targets.py --tile-database $(CHECK_TILE_DB) \
	  --top-database $(CHECK_TOP_DB),targets)

# STORM IR
# Read from both levels' sign-off results of this build, so make signoff runs
# it after the two sign-off runs: the storm workload behind their power and
# IR, and the static drop of both levels added at 1.25 times storm power.
SIGNOFF_TILE_RUN := $(BUILD)/signoff/ivh_tile
SIGNOFF_TOP_RUN := $(BUILD)/signoff/ivh_top
STORM_DIR := $(BUILD)/checks/storm

.PHONY: check-storm-ir
check-storm-ir:
	mkdir -p $(STORM_DIR)
	status=0; \
	$(CHECK_PYTHON) scripts/storm_activity.py $(SIGNOFF_TILE_RUN) $(SIGNOFF_TOP_RUN) 2>&1 \
	  | tee $(STORM_DIR)/storm_activity.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(CHECK_PYTHON) scripts/ir_storm_scaled.py --tile $(SIGNOFF_TILE_RUN) --top $(SIGNOFF_TOP_RUN) 2>&1 \
	  | tee $(STORM_DIR)/ir_storm_scaled.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# SEEN TO FAIL
# Each check must reject its bad input with exit status 1.
CHECK_BAD_DIR := $(BUILD)/checks/bad
checks-bad: check-upf-bad $(CHECK_NETLISTS) $(FLAT_PARASITIC_FILES) $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	$(CHECK_PYTHON) scripts/scan_shift_sim.py --level tile --netlist $(CHECK_TILE_NETLIST) \
	  --chains tests/cases/scan_chains_wrong_length.txt --work $(CHECK_BAD_DIR)/scan; test $$? -eq 1
	$(CHECK_PYTHON) scripts/reset_xsim.py --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --force tests/cases/reset_xsim_tile_reset_stuck.txt --work $(CHECK_BAD_DIR)/reset_xsim; test $$? -eq 1
	$(CHECK_PYTHON) scripts/power_cycle_xsim.py --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --x-delay 0 --work $(CHECK_BAD_DIR)/power_cycle_xsim; test $$? -eq 1
	$(CHECK_PYTHON) scripts/power_cycle_xsim.py --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --force tests/cases/power_cycle_clamp_enable_high.txt --work $(CHECK_BAD_DIR)/power_cycle_clamp; test $$? -eq 1
	$(CHECK_PYTHON) scripts/check_tile_outputs.py --netlist tests/cases/tile_outputs_buffered_clamp.v \
	  --tile-netlist tests/cases/tile_outputs_buffered_clamp.v; test $$? -eq 1
# The flat timing cases must fail on skew, not on the design's own misses.
	mkdir -p $(CHECK_BAD_DIR)
	$(CHECK_PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  $(filter-out --ideal-clocks,$(FLAT_PARASITICS)) --ideal-clocks --modes func --corners SS \
	  --extra-sdc tests/cases/flat_timing_tile3_late.sdc --work $(CHECK_BAD_DIR)/flat_timing \
	  > $(CHECK_BAD_DIR)/flat_timing.txt; test $$? -eq 1
	grep -q "MISS func SS stop2_to_stop3 setup skew 60.0 ps" $(CHECK_BAD_DIR)/flat_timing.txt
	$(CHECK_PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  $(filter-out --ideal-clocks,$(FLAT_PARASITICS)) --modes func --corners SS \
	  --extra-sdc tests/cases/flat_timing_tile3_clock_late.sdc --work $(CHECK_BAD_DIR)/flat_timing_tree \
	  > $(CHECK_BAD_DIR)/flat_timing_tree.txt; test $$? -eq 1
	grep -q "MISS func SS clock skew" $(CHECK_BAD_DIR)/flat_timing_tree.txt
	grep -q "MISS func SS stop3_to_stop4 setup skew" $(CHECK_BAD_DIR)/flat_timing_tree.txt
	$(OPENROAD_PY) scripts/check_clamps.py --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --database $(CHECK_TOP_DB) --max-distance-um 0.1; test $$? -eq 1
	$(OPENROAD_PY) scripts/check_targets.py --tile-database $(CHECK_TILE_DB) --top-database $(CHECK_TOP_DB) \
	  --slvt-max-pct 0.1; test $$? -eq 1
	$(CHECK_PYTHON) scripts/storm_activity.py $(SIGNOFF_TILE_RUN) $(SIGNOFF_TOP_RUN) --min-l3-toggle 0.6 \
	  > $(CHECK_BAD_DIR)/storm_activity.txt; test $$? -eq 1
	$(CHECK_PYTHON) scripts/ir_storm_scaled.py --tile $(SIGNOFF_TILE_RUN) --top $(SIGNOFF_TOP_RUN) --limit-pct 1.0 \
	  > $(CHECK_BAD_DIR)/ir_storm_scaled.txt; test $$? -eq 1
	$(CHECK_PYTHON) scripts/ir_storm_scaled.py --tile $(SIGNOFF_TOP_RUN) --top $(SIGNOFF_TILE_RUN) \
	  > $(CHECK_BAD_DIR)/ir_storm_swapped.txt; test $$? -eq 2

# POWER INTENT
# read_upf stores the UPF without matching it to the netlist, so
# check_upf.tcl does that. Both levels are read from their synthesized
# netlists. The top can read the tile's views instead, with
# UPF_TOP_NETLISTS set to the top's netlist alone and UPF_TOP_MACROS to the
# MACRO_LEFS and MACRO_LIBS_SS settings of the flow.
UPF_DIR := $(BUILD)/checks/upf
UPF_TILE_NETLIST ?= $(BUILD)/ivh_tile/1_synth.v
UPF_TOP_NETLISTS ?= $(UPF_TILE_NETLIST) $(BUILD)/ivh_top/1_synth.v
upf_check = set -o pipefail; mkdir -p $(UPF_DIR); env UPF=$(1) DESIGN=$(2) NETLIST='$(3)' $(4) \
  $(OPENROAD_TCL) scripts/check_upf.tcl 2>&1 | tee $(UPF_DIR)/$(5).txt

.PHONY: check-upf check-upf-bad
check-upf: constraints/ivh_tile.upf constraints/ivh_top.upf scripts/check_upf.tcl $(UPF_TOP_NETLISTS)
	$(call upf_check,constraints/ivh_tile.upf,ivh_tile,$(UPF_TILE_NETLIST),,ivh_tile)
	$(call upf_check,constraints/ivh_top.upf,ivh_top,$(UPF_TOP_NETLISTS),$(UPF_TOP_MACROS) SWITCHED_TOGETHER=PD_RING_*,ivh_top)

# The bad input must fail for its missing tile, not for any other reason.
check-upf-bad: tests/cases/upf_ring_tile_missing.upf scripts/check_upf.tcl $(UPF_TOP_NETLISTS)
	$(call upf_check,$<,ivh_top,$(UPF_TOP_NETLISTS),$(UPF_TOP_MACROS) SWITCHED_TOGETHER=PD_RING_*,ivh_top_bad); test $$? -eq 1
	grep -q "PD_RING_7 element u_tile_8 matches no instance" $(UPF_DIR)/ivh_top_bad.txt
