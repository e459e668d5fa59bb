# SYNTHESIS
# Each level is flattened on its own. The top keeps the hardened tile as a
# black box, so it can be synthesized before or beside the tile.

TILE_RTL := $(addprefix rtl/,ivh_pkg.sv ivh_clock_gate.sv ivh_stop_ring.sv ivh_token_park.sv \
  ivh_agent_table.sv ivh_agent_port.sv ivh_tile.sv)
TOP_RTL := $(addprefix rtl/,ivh_pkg.sv ivh_clock_gate.sv ivh_iso_and.sv ivh_clamp_enable.sv ivh_sync2.sv ivh_reset_sync.sv \
  ivh_ingress.sv ivh_sequencer.sv ivh_home_ring.sv ivh_completion.sv ivh_power_ctrl.sv \
  ivh_cfg_regs.sv ivh_l3_pipe.sv ivh_top.sv)
SYNTH_SCRIPTS := flow/synth.mk flow/synth.tcl

# ABC's target for the logic between flip-flops: the 888.8 ps period less
# 27 ps uncertainty, about 70 ps of clock-to-output and setup, and about
# 90 ps left for placed wires.
SYNTH_ABC_DELAY ?= 700

TILE_NETLIST := $(BUILD)/ivh_tile/1_synth.v
TOP_NETLIST := $(BUILD)/ivh_top/1_synth.v

synth_yosys = SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_ABC_DELAY=$(SYNTH_ABC_DELAY) \
  yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

$(TILE_NETLIST): $(call stamp,synth_tile,$(TILE_RTL) $(SYNTH_SCRIPTS))
	mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=ivh_tile SYNTH_RTL="$(TILE_RTL)" $(synth_yosys)

$(TOP_NETLIST): $(call stamp,synth_top,$(TOP_RTL) $(TILE_RTL) $(SYNTH_SCRIPTS))
	mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=ivh_top SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=ivh_tile SYNTH_BLACKBOX_RTL="$(TILE_RTL)" $(synth_yosys)

.PHONY: synth-tile synth-top synth
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-tile synth-top
