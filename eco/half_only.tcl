# CTRL BIT 1
# The register is written on every CTRL write. The clock gate's enable of
# the configuration registers marks a write, and address bits 8 and 4 low
# mark CTRL.
set spare_cells {
  {half_only       sdfrbpq_1 {D half_only_next}}
  {write_gate_low  inv_2     {A pin:u_cfg.u_clock_gate.u_cell/GATE Y write_gate_low}}
  {ctrl_write      nor3_1    {A write_gate_low B reg:u_apb.held_address[8] C reg:u_apb.held_address[4] Y ctrl_write}}
  {half_only_load  mux2_1    {S ctrl_write A0 out:half_only A1 reg:u_apb.held_write_data[1] X half_only_next}}
}

# CTRL READ
# A read of CTRL loads bit 1 of the read data with the bit. The read
# strobe is the core side's access with the held write flag low.
lappend spare_cells \
  {read_select     nor3_1    {A reg:u_cfg.acknowledge B reg:u_apb.held_write C reg:u_apb.held_address[8] Y read_select}} \
  {read_source_low nand3_1   {A reg:u_cfg.armed B reg:u_cfg.u_request_sync.stage2 C out:half_only Y read_source_low}} \
  {read_source     nor2_1    {A read_source_low B reg:u_apb.held_address[4] Y read_source}} \
  {read_bit        a21o_1    {A1 read_select A2 read_source B1 pin:u_cfg.core_read_data[1]/D X read_bit}}
set moves {
  {u_cfg.core_read_data[1] D read_bit}
}

# COMMAND CONTEXT
# Loaded with the other context registers, one edge after the command
# handshake.
lappend spare_cells \
  {context         sdfrbpq_1 {D context_next}} \
  {context_load    mux2_1    {S reg:u_sched.start A0 out:context A1 out:half_only X context_next}}

# COMPARE
# The compare keeps its own copy from the command's first half round, as
# it does the channel, and then drops every quarter candidate of the
# 16x16 block and of the partitions.
lappend spare_cells \
  {kept            sdfrbpq_1 {D kept_next}} \
  {kept_load       mux2_1    {S pin:u_compare.part_first/D A0 out:kept A1 out:context X kept_next}} \
  {keep_quarter    nand2_1   {A out:kept B reg:g_lane[0].u_lane.lane_phase Y keep_quarter}} \
  {live_0          and2_1    {A pin:u_compare.c1_live[0]/D B keep_quarter X live_0}} \
  {live_1          and2_1    {A pin:u_compare.c1_live[1]/D B keep_quarter X live_1}} \
  {live_2          and2_1    {A pin:u_compare.c1_live[2]/D B keep_quarter X live_2}} \
  {part_live       and2_1    {A pin:u_compare.part_valid/D B keep_quarter X part_live}}
lappend moves \
  {u_compare.c1_live[0] D live_0} \
  {u_compare.c1_live[1] D live_1} \
  {u_compare.c1_live[2] D live_2} \
  {u_compare.part_valid D part_live}
