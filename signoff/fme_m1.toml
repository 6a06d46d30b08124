include = ["signoff/fme.limits.toml", "signoff/fme.power.toml"]
design = "designs/fme_m1.json"
patience = 3

[files]
synth = "build/fme_m1/synth.v"
odb = "build/fme_m1/final.odb"
gds = "build/fme_m1/final.gds"

# Metal revision 1 of the consumer base: the half-pel-only change is made
# on the base's spare cells in the metal and via layers alone.
[frozen]
start = "build/fme/final.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "metal revision 1: a change of function on spare cells, metal and via layers only, on the frozen base"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/fme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fme_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds both test inputs low"

# Gate enables checked against the idle cycles of each gated unit
[[extra_bench]]
top = "fme_gate_tb"
files = ["build/half_only/tb/fme_tb.sv", "build/half_only/tb/fme_gate_tb.sv"]
plusargs = ["+test=workload +half_only", "+test=same_channel", "+test=short", "+test=random +seed=1 +stall",
  "+test=core_reset +half_only", "+test=directed"]

# SYNTHESIS
[[retimed]]
registers = ["g_lane[0].u_lane.candidate_mx[8]", "g_lane[0].u_lane.candidate_my[7]",
  "g_lane[0].u_lane.candidate_my[8]", "g_lane[0].u_lane.l2_row[1]",
  "g_lane[0].u_lane.l2_row_sum[0][0]", "g_lane[0].u_lane.l2_row_sum[0][11]",
  "g_lane[0].u_lane.l2_row_sum[0][22]", "g_lane[0].u_lane.l2_row_sum[1][0]",
  "g_lane[0].u_lane.l2_row_sum[1][11]", "g_lane[0].u_lane.l2_row_sum[1][22]",
  "g_lane[0].u_lane.l2_subtract[3]", "g_lane[0].u_lane.lane_mx[8]", "g_lane[0].u_lane.lane_my[7]",
  "g_lane[0].u_lane.lane_my[8]", "g_lane[1].u_lane.candidate_mx[8]",
  "g_lane[1].u_lane.candidate_my[7]", "g_lane[1].u_lane.candidate_my[8]",
  "g_lane[1].u_lane.l2_row[1]", "g_lane[1].u_lane.l2_row_sum[0][0]",
  "g_lane[1].u_lane.l2_row_sum[0][11]", "g_lane[1].u_lane.l2_row_sum[0][22]",
  "g_lane[1].u_lane.l2_row_sum[1][0]", "g_lane[1].u_lane.l2_row_sum[1][11]",
  "g_lane[1].u_lane.l2_row_sum[1][22]", "g_lane[1].u_lane.l2_subtract[3]",
  "g_lane[1].u_lane.lane_mx[8]", "g_lane[1].u_lane.lane_my[7]", "g_lane[1].u_lane.lane_my[8]",
  "g_lane[2].u_lane.candidate_mx[8]", "g_lane[2].u_lane.candidate_my[0]",
  "g_lane[2].u_lane.candidate_my[7]", "g_lane[2].u_lane.candidate_my[8]",
  "g_lane[2].u_lane.l2_row[1]", "g_lane[2].u_lane.l2_row_sum[0][0]",
  "g_lane[2].u_lane.l2_row_sum[0][11]", "g_lane[2].u_lane.l2_row_sum[0][22]",
  "g_lane[2].u_lane.l2_row_sum[1][0]", "g_lane[2].u_lane.l2_row_sum[1][11]",
  "g_lane[2].u_lane.l2_row_sum[1][22]", "g_lane[2].u_lane.l2_subtract[3]",
  "g_lane[2].u_lane.lane_mx[0]", "g_lane[2].u_lane.lane_mx[8]", "g_lane[2].u_lane.lane_my[7]",
  "g_lane[2].u_lane.lane_my[8]", "g_lane[2].u_lane.lane_phase", "g_lane[2].u_lane.round_phase",
  "res_data[27]", "res_data[35]", "res_data[36]", "res_data[45]", "res_data[53]", "res_data[54]",
  "res_data[63]", "res_data[71]", "res_data[72]", "res_data[81]", "res_data[89]", "res_data[90]",
  "u_compare.best8_vector[0][7]", "u_compare.best8_vector[0][15]", "u_compare.best8_vector[0][16]",
  "u_compare.best8_vector[1][7]", "u_compare.best8_vector[1][15]", "u_compare.best8_vector[1][16]",
  "u_compare.best8_vector[2][7]", "u_compare.best8_vector[2][15]", "u_compare.best8_vector[2][16]",
  "u_compare.best8_vector[3][8]", "u_compare.best8_vector[3][16]", "u_compare.best8_vector[3][17]",
  "u_compare.part_vector[7]", "u_compare.part_vector[15]", "u_compare.part_vector[17]",
  "u_interp.entry_1", "u_interp.entry_2", "u_interp.entry_3", "u_interp.phase_0[1]",
  "u_interp.phase_1[1]", "u_interp.phase_2[1]", "u_interp.phase_3[0]", "u_interp.phase_3[1]",
  "u_interp.stage_entry[0]", "u_mb_buf.lane_word[0]"]
reason = "synthesis merges a register that always holds the same value as another one (for example the low bits of a sum and a difference of the same operands) and removes registers that hold a constant, so these RTL registers have no partner in the netlist; equiv proves the final netlist against the synthesized one register by register"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register (LAMBDA) has 12 bits, so read data bits 31:12 are always zero on the 32-bit APB bus"

[[allow]]
what = "constant_output"
names = ["res_data[110]", "res_data[111]"]
reason = "the 16x16 cost field is 20 bits wide but its largest value, 144,381, needs 18 (specification, Cost)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 12 bits, so write data bits 31:12 are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg.acknowledge"]
reason = "four-phase handshake levels, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_alive_sync.stage1", "u_apb.u_alive_sync.stage2", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, released through the core synchronizer and set asynchronously into the APB side's core reset flag"

[[crossing]]
scheme = "reset"
from = ["u_cfg.core_alive"]
reason = "core alive flag, changes only at a core reset and is read through the APB side's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write_data", "u_apb.held_write", "u_apb.held_address"]
reason = "held access registers, stable from before the request until the acknowledge; the core loads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_read_data"]
reason = "core read data, held from the access until the APB side sees the synchronized acknowledge"

# The committed LEF and Liberty views (generated by flow/views.tcl through
# make m1-views) are compared with the ones that make signoff has just
# built.
[[rebuilt]]
committed = "views/fme_m1/*.lib"
built = "build/fme_m1/views/*.lib"

[[rebuilt]]
committed = "views/fme_m1/*.lef"
built = "build/fme_m1/views/*.lef"
