# The cells of a spare group, as name and master: a full group and a small group up a raw channel.
# The delay cells and the tie cells are RVT, the other combinational cells LVT, and the flops the
# design's scan flop. Read by flow/spares.tcl, which builds the groups, and by the spare map and
# reach scripts, which check them.
set ::spare_full {
    inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
    buf BUFx4_ASAP7_75t_L hb_0 HB4xp67_ASAP7_75t_R hb_1 HB4xp67_ASAP7_75t_R
    dff_gated SDFHx1_ASAP7_75t_R dff_free SDFHx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
}
set ::spare_channel {
    inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_L
    hb_0 HB4xp67_ASAP7_75t_R
    dff_gated SDFHx1_ASAP7_75t_R dff_free SDFHx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
