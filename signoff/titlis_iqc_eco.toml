# ==============================================================================
# titlis_iqc_eco.toml : sign-off configuration of release 1.2's ECO
# ==============================================================================

include = ["signoff/titlis_iqc.limits.toml", "signoff/titlis_iqc.block.toml"]
design  = "eco/design.json"
name    = "titlis_iqc_eco"

# About 75,000 cells with ten macros take several times the default time-outs.
patience = 4

[files]
synth = "build/eco/synth/titlis_iqc.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The except list is the 745 gates of the old cones that the ECO's sweep
# removes, as eco_apply.tcl reports them (build/eco/flow/reports/apply.txt),
# sorted by name.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates listed drove only the old next-state logic of the 423 changed register inputs, and the sweep removes them once those inputs move to their new cones"
except = [
  "g_lane[0].u_tx_lane.i_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.i_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[0].u_tx_lane.q_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.i_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[1].u_tx_lane.q_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.i_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[2].u_tx_lane.q_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.i_q[9]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[0]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[10]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[11]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[12]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[13]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[14]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[15]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[1]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[2]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[3]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[4]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[5]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[6]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[7]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[8]_INVx1_ASAP7_75t_R_Y",
  "g_lane[3].u_tx_lane.q_q[9]_INVx1_ASAP7_75t_R_Y",
  "hold13210",
  "hold13211",
  "hold13212",
  "hold13213",
  "hold13214",
  "hold13215",
  "hold13216",
  "hold13217",
  "hold13218",
  "hold13219",
  "hold13220",
  "hold13221",
  "hold13222",
  "hold13223",
  "hold13224",
  "hold13225",
  "hold13227",
  "hold13228",
  "hold13229",
  "hold13230",
  "hold13231",
  "hold13232",
  "hold13233",
  "hold13234",
  "hold13235",
  "hold13236",
  "hold13237",
  "hold13238",
  "hold13239",
  "hold13240",
  "hold13241",
  "hold13242",
  "hold13243",
  "hold13244",
  "hold13245",
  "hold13246",
  "hold13247",
  "hold13248",
  "hold13249",
  "hold13250",
  "hold13251",
  "hold13253",
  "hold13254",
  "hold13255",
  "hold13256",
  "hold13257",
  "hold13258",
  "hold13259",
  "hold13260",
  "hold13261",
  "hold13262",
  "hold13263",
  "hold13264",
  "hold13265",
  "hold13266",
  "hold13267",
  "hold13268",
  "hold13269",
  "hold13270",
  "hold13272",
  "hold13273",
  "hold13274",
  "hold13275",
  "hold13276",
  "hold13277",
  "hold13278",
  "hold13279",
  "hold13280",
  "hold13281",
  "hold13282",
  "hold13283",
  "hold13284",
  "hold13285",
  "hold13286",
  "hold13287",
  "hold13288",
  "hold13289",
  "hold13290",
  "hold13292",
  "hold13294",
  "hold13295",
  "hold13296",
  "hold13297",
  "integ[48]_AND3x1_ASAP7_75t_R_C",
  "integ[48]_AND3x1_ASAP7_75t_R_C_Y_OAI21x1_ASAP7_75t_R_A1",
  "integ[48]_AND3x1_ASAP7_75t_R_C_Y_OAI21x1_ASAP7_75t_R_A1_A2_AO222x2_ASAP7_75t_R_Y",
  "place4577",
  "place4578",
  "place4580",
  "place4581",
  "place5982",
  "place6012",
  "place6013",
  "place6014",
  "place6017",
  "place6091",
  "place6582",
  "place6583",
  "place6860",
  "place6921",
  "u_acc.frames_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[10]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[12]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[13]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[13]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[14]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[14]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[14]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[15]_reg_D_AOI21x1_ASAP7_75t_SL_Y",
  "u_acc.frames_o[15]_reg_D_AOI21x1_ASAP7_75t_SL_Y_B_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y_C_AO21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[1]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[2]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_acc.frames_o[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[3]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[4]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[5]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[6]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.frames_o[8]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.frames_o[9]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.frames_o[9]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.read_state_q[1]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_acc.read_state_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_AO32x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[10]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[12]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[13]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[13]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[14]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[14]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[14]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[15]_reg_D_AOI21x1_ASAP7_75t_SL_Y",
  "u_acc.skipped_o[15]_reg_D_AOI21x1_ASAP7_75t_SL_Y_B_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[1]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[2]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_acc.skipped_o[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[3]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[4]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[5]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[6]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_acc.skipped_o[8]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_acc.skipped_o[9]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_acc.skipped_o[9]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.track_valid_q_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_acc.u_cg_acc.en_i_NAND2x1_ASAP7_75t_R_Y",
  "u_acc.u_cg_acc.en_i_NAND2x1_ASAP7_75t_R_Y_B_OA211x2_ASAP7_75t_R_Y",
  "u_acc.u_cg_acc.enable_q_reg_D_OR2x2_ASAP7_75t_SL_Y",
  "u_est.u_period.invalid_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[10]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_est.u_period.invalid_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[12]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.invalid_o[13]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[13]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[13]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_est.u_period.invalid_o[14]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[14]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[2]_reg_QN_OR4x1_ASAP7_75t_SL_D",
  "u_est.u_period.invalid_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR2x2_ASAP7_75t_SL_Y",
  "u_est.u_period.invalid_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[5]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[5]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.invalid_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[6]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_est.u_period.invalid_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[8]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.invalid_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.invalid_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR2x2_ASAP7_75t_SL_Y",
  "u_est.u_period.invalid_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[10]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[10]_reg_QN_OR3x1_ASAP7_75t_SL_B",
  "u_est.u_period.updates_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[11]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[12]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[12]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.updates_o[13]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[13]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[13]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_est.u_period.updates_o[14]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[14]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[15]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[1]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[2]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[2]_reg_QN_OR4x1_ASAP7_75t_SL_D",
  "u_est.u_period.updates_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR2x2_ASAP7_75t_SL_Y",
  "u_est.u_period.updates_o[3]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[4]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[5]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[5]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.updates_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[6]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[6]_reg_QN_OR2x2_ASAP7_75t_SL_A",
  "u_est.u_period.updates_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[7]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[8]_reg_D_AND3x1_ASAP7_75t_R_Y_C_OAI21x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[8]_reg_QN_OR3x1_ASAP7_75t_R_B",
  "u_est.u_period.updates_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_est.u_period.updates_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR2x2_ASAP7_75t_SL_Y",
  "u_est.u_period.updates_o[9]_reg_D_AND3x1_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_fft.countdown_q[0]_reg_D_AO22x1_ASAP7_75t_SL_Y",
  "u_fft.countdown_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.countdown_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.countdown_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.countdown_q[3]_reg_QN_AOI21x1_ASAP7_75t_R_A1",
  "u_fft.done_label_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[1]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[3]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[4]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[5]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[6]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_label_q[7]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.done_restart_q_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.label_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[1]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[2]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[4]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[6]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.label_q[7]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.pending_q_reg_D_AO22x1_ASAP7_75t_SL_Y",
  "u_fft.restart_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.restart_q_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.ring_q[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.ring_q[1]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.ring_q[1]_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.ring_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.ring_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.ring_q[4]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.ring_q[4]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.sample_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.sample_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.sample_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.sample_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.sample_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.sample_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y_C_AND2x2_ASAP7_75t_R_Y",
  "u_fft.sample_q[5]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_first_o_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_last_o_reg_D_NOR3x1_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[0]_reg_D_AO22x1_ASAP7_75t_SL_Y",
  "u_fft.u_power.bin_o[0]_reg_D_AO22x1_ASAP7_75t_SL_Y_A2_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[1]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[3]_reg_D_BUFx2_ASAP7_75t_R_Y_A_AO32x1_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[4]_reg_D_AOI221x1_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_o[5]_reg_D_BUFx2_ASAP7_75t_R_Y_A_AO32x1_ASAP7_75t_R_Y",
  "u_fft.u_power.bin_valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_power.count_q[5]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[1]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[3]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[4]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[5]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[6]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.frame_num_o[7]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.index[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_power.index[0]_reg_D_AND2x2_ASAP7_75t_R_Y_B_OAI22x1_ASAP7_75t_R_Y_B1_OR2x2_ASAP7_75t_SL_B",
  "u_fft.u_power.mirror_q_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[0]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[0]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[10]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[10]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[11]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[11]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[12]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[12]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[13]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[13]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[14]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[14]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[15]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[15]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[16]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[16]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[17]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[17]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[18]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[18]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[19]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[19]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[1]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[1]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[20]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[20]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[21]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[21]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[22]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[22]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[23]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[23]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[2]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[2]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[3]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[3]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[4]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[4]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[5]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[5]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[6]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[6]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[7]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[7]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[8]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[8]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[9]_reg_D_OA31x2_ASAP7_75t_R_Y",
  "u_fft.u_power.power_o[9]_reg_D_OA31x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_power.restart_o_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_power.restart_o_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y_C_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[1]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[2]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[2]_reg_D_OAI22x1_ASAP7_75t_R_Y_B2_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[3]_reg_D_OAI21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[3]_reg_D_OAI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[3]_reg_D_OAI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[4]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[5]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_fft.u_power.reversed[5]_reg_D_OAI22x1_ASAP7_75t_R_Y_B2_OA21x2_ASAP7_75t_R_Y_B_AND3x1_ASAP7_75t_R_B_Y_NOR2x1_ASAP7_75t_R_B_Y_OR2x2_ASAP7_75t_SL_B",
  "u_fft.u_power.total_valid_q_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_power.valid_q_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_rate.even_tail_q[0]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.even_tail_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.even_tail_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.even_tail_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_rate.even_tail_q[3]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_entry[0]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_entry[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_entry[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_entry[3]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_entry[3]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_OAI21x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_odd_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_odd_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_rate.head_odd_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y_B_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_rate.odd_tail_q[0]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.odd_tail_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.odd_tail_q[2]_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.odd_tail_q[2]_reg_D_NOR2x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_rate.odd_tail_q[3]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_rate.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.even_d_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.even_e_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.even_f_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.even_q_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_split.even_wr_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.keep_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_split.keep_q_reg_QN_AOI21x1_ASAP7_75t_R_A1",
  "u_fft.u_split.odd_d_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.odd_e_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.odd_f_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.odd_q_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_split.odd_wr_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[1]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[4]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[4]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[5]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.position_q[5]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.push_q_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_split.rotate_q_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_split.self_q_reg_D_OAI21x1_ASAP7_75t_R_Y",
  "u_fft.u_split.self_q_reg_D_OAI21x1_ASAP7_75t_R_Y_B_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.active_q_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.active_q_reg_QN_INVx1_ASAP7_75t_R_A_Y_OA21x2_ASAP7_75t_L_A1",
  "u_fft.u_stage0.first_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.g_general.first_q_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage0.index_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.index_q[1]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.index_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.index_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.index_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AO221x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage0.index_q[5]_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.index_q[5]_reg_D_INVx1_ASAP7_75t_R_Y_A_OR3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[1]_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[1]_reg_D_INVx1_ASAP7_75t_R_Y_A_OR3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[2]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[4]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage0.position_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.rotate_reg_D_AOI211x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage0.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y_B_INVx1_ASAP7_75t_R_A",
  "u_fft.u_stage1.active_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.active_q_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.first_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.g_general.first_q_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage1.g_general.valid_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[1]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.index_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[4]_reg_D_AOI211x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.position_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.rotate_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage1.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage1.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y_B_INVx1_ASAP7_75t_R_A",
  "u_fft.u_stage2.active_q_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage2.active_q_reg_QN_INVx1_ASAP7_75t_R_A_Y_OA21x2_ASAP7_75t_L_A1",
  "u_fft.u_stage2.active_q_reg_QN_INVx1_ASAP7_75t_R_A_Y_OA21x2_ASAP7_75t_L_A1_B_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.first_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.g_general.first_q_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage2.index_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage2.index_q[1]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage2.index_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.index_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.index_q[5]_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[1]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[4]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage2.position_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.rotate_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage2.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.active_q_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.active_q_reg_QN_INVx1_ASAP7_75t_R_A_Y_OA21x2_ASAP7_75t_L_A1",
  "u_fft.u_stage3.first_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.g_eighth.first_q_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage3.g_eighth.scale_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[3]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[4]_reg_D_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[4]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AOI22x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[4]_reg_D_AOI21x1_ASAP7_75t_R_Y_B_AOI22x1_ASAP7_75t_R_Y_B2_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[5]_reg_D_OAI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.index_q[5]_reg_D_OAI21x1_ASAP7_75t_R_Y_B_OR4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage3.position_q[1]_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[1]_reg_D_NOR2x1_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[2]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y_C_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[4]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage3.position_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage3.rotate_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage3.valid_o_reg_D_NOR2x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.active_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage4.active_q_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.first_o_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage4.index_q[1]_reg_D_NOR3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.index_q[1]_reg_D_NOR3x1_ASAP7_75t_R_Y_A_INVx1_ASAP7_75t_R_A",
  "u_fft.u_stage4.index_q[2]_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.index_q[2]_reg_D_INVx1_ASAP7_75t_R_Y_A_AO221x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage4.index_q[3]_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage4.index_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.index_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[0]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[1]_reg_D_AOI211x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[4]_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[4]_reg_D_INVx1_ASAP7_75t_R_Y_A_OR3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage4.position_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage4.rotate_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage4.rotate_reg_D_OA21x2_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage4.valid_o_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.active_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.active_q_reg_QN_INVx1_ASAP7_75t_R_A_Y_OA21x2_ASAP7_75t_L_A1",
  "u_fft.u_stage5.first_o_reg_D_AND4x1_ASAP7_75t_SL_Y",
  "u_fft.u_stage5.index_q[0]_reg_D_BUFx2_ASAP7_75t_R_Y_A_OA211x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[1]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[4]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.index_q[5]_reg_D_AND3x1_ASAP7_75t_R_Y_A_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[0]_reg_D_AND2x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[1]_reg_D_AOI211x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[2]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[3]_reg_D_AND3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[4]_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[4]_reg_D_INVx1_ASAP7_75t_R_Y_A_OR3x1_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_fft.u_stage5.position_q[5]_reg_D_OA21x2_ASAP7_75t_R_Y_B_AOI21x1_ASAP7_75t_R_Y",
  "u_fft.whole_q_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_regs.request_q_reg_D_INVx1_ASAP7_75t_R_Y",
  "u_regs.xfer_ack_o_reg_D_OA21x2_ASAP7_75t_R_Y",
  "u_regs.xfer_ack_o_reg_D_OA21x2_ASAP7_75t_R_Y_A1_OA211x2_ASAP7_75t_R_Y",
  "u_regs.xfer_ack_o_reg_D_OA21x2_ASAP7_75t_R_Y_A2_OR3x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_A2_AOI22x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_A2_AOI22x1_ASAP7_75t_R_Y_B1_AO221x1_ASAP7_75t_SL_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_A2_AOI22x1_ASAP7_75t_R_Y_B1_AO221x1_ASAP7_75t_SL_Y_C_AO22x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y_B1_OA21x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y_B2_AND3x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y_B2_AND3x1_ASAP7_75t_R_Y_A_AO211x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y_B2_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_B1_OA22x2_ASAP7_75t_R_Y_B2_AND3x1_ASAP7_75t_R_Y_C_AOI22x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y_A2_OA222x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y_A2_OA222x2_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y_A2_OA222x2_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y_B_AND2x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_B_OA21x2_ASAP7_75t_R_Y_B_AO221x1_ASAP7_75t_L_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y_A2_AO221x1_ASAP7_75t_L_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y_A2_AO221x1_ASAP7_75t_L_Y_C_OA211x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y_A2_AO221x1_ASAP7_75t_L_Y_C_OA211x2_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y_B_OA211x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_B_OR3x1_ASAP7_75t_R_Y_C_AOI211x1_ASAP7_75t_R_Y_B_OA211x2_ASAP7_75t_R_Y_C_NAND2x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_C_AO21x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_C_AO21x1_ASAP7_75t_R_Y_A1_NAND2x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_D_OA21x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B2_OAI21x1_ASAP7_75t_R_Y",
  "updates[0]_INVx1_ASAP7_75t_R_A",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B_Y_AND3x1_ASAP7_75t_R_C",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B_Y_AND3x1_ASAP7_75t_R_C_A_NAND2x1_ASAP7_75t_R_Y",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B_Y_AND3x1_ASAP7_75t_R_C_B_OA222x2_ASAP7_75t_R_Y",
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B_Y_AND3x1_ASAP7_75t_R_C_B_OA222x2_ASAP7_75t_R_Y_B2_INVx1_ASAP7_75t_R_Y",
  "z_frame_num[0]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[1]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[2]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[3]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[4]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[6]_OA21x2_ASAP7_75t_R_A1",
  "z_frame_num[6]_OA21x2_ASAP7_75t_R_A1_B_BUFx2_ASAP7_75t_SL_Y_A_INVx1_ASAP7_75t_R_Y",
  "z_frame_num[7]_OA21x2_ASAP7_75t_R_A1",
]

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# 423 register inputs change: the 64 counter bits of the clearing writes,
# 224 FFT control flops, which a monitor stop clears, the 128 lane launch
# flops, which a core reset clears, the accumulator's read state and open
# slot flag, the register port's request and acknowledge flops, the
# accumulator gate's enable flop and one read word bit. Their cones take 819
# gates, and the apply step's repair buffers the new loads of the long
# reset and run nets with 183 more (run r17), 1,002 in all. The goal allows a
# tenth more for the SL stage and the router's repairs. The nets are the
# patch's 1,861 and the 745 that the sweep removes, with a tenth more for
# held neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 1100

[[goal]]
figure = "nets_rerouted"
max    = 2860
