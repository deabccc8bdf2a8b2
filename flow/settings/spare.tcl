# ----------------------------------------------------------------------------
# spare.tcl    Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

# Each group sits where the cells whose names match its regular expression
# stand densest after global placement, where a functional change to
# that unit would land. A loop's group follows its control (queue,
# integrator, lookup, window and status registers), not its correlators and
# CORDIC, which are datapath. Name, expression, clock of each of the two
# flip-flops.
set spare_groups {
    regs      {^u_regs/}                   {clk_core clk_core}
    handshake {^u_handshake/}              {clk_core clk_ring}
    loop0     {^u_lane0/u_loop/(?!u_)}     {clk_core clk_core}
    loop1     {^u_lane1/u_loop/(?!u_)}     {clk_core clk_core}
    nco0      {^u_lane0/u_nco/}            {clk_core clk_core}
    nco1      {^u_lane1/u_nco/}            {clk_core clk_core}
    out0      {^u_lane0/u_mixer/}          {clk_core clk_core}
    out1      {^u_lane1/u_mixer/}          {clk_core clk_core}
    band_sum  {^u_band_sum/}               {clk_core clk_core}
}

# The gates of each group: the kinds that release 1.2's loss-of-lock change
# needed, with inputs tied low and outputs open. The kit has no two-input
# multiplexer, so AO22 stands for it: with the group's inverter on the
# select it is one.
set spare_gates {
    and2  AND2x2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    or2   OR2x2_ASAP7_75t_L
    ao21  AO21x1_ASAP7_75t_L
    oa21  OA21x2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    mux2  AO22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
}

# Scan-style flip-flops with D tied low; the scan stitch after this stage
# takes them into the chains of their clock.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie  TIELOx1_ASAP7_75t_L

# Side in um of the grid's squares in which a unit's cells are counted
set spare_grid 10.0

# Cells of a group are set in a square of this side around its place, and
# detailed placement makes them legal.
set spare_spread 3.0

# Spare cells may make up at most this share of the placed cells.
set spare_share_max 0.005
