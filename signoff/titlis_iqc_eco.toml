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

# The except list is the 208 gates of the old cones that the ECO's sweep
# removes, as eco_apply.tcl reports them (build/eco/flow/reports/apply.txt).
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates listed drove only the old next-state logic of the 66 changed register inputs, and the sweep removes them once those inputs move to their new cones"
except = [
  "integ[48]_AND3x1_ASAP7_75t_R_C_Y_OAI21x1_ASAP7_75t_R_A1",
  "integ[48]_AND3x1_ASAP7_75t_R_C_Y_OAI21x1_ASAP7_75t_R_A1_A2_AO222x2_ASAP7_75t_R_Y",
  "integ[48]_AND3x1_ASAP7_75t_R_C_Y_OAI21x1_ASAP7_75t_R_A1_A2_AO222x2_ASAP7_75t_R_Y_B2_OR2x2_ASAP7_75t_R_Y",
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
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y",
  "u_regs.xfer_rdata_o[0]_reg_D_OAI22x1_ASAP7_75t_R_Y_B1_AND4x1_ASAP7_75t_SL_Y_A_OA222x2_ASAP7_75t_R_Y_A2_AOI22x1_ASAP7_75t_R_Y",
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
  "updates[0]_INVx1_ASAP7_75t_R_A_Y_OA33x2_ASAP7_75t_R_B3_Y_OA21x2_ASAP7_75t_R_B_Y_AND3x1_ASAP7_75t_R_C_B_OA222x2_ASAP7_75t_R_Y_B2_INVx1_ASAP7_75t_R_Y"
]

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# 66 register inputs change: 64 counter bits, each with the choice between
# its increment and the 0-or-1 count left by a clear, the accumulator gate's
# enable and one read word bit. Their cones take 291 gates, which the
# release notes derive, and 10% more is allowed for the apply step's repair.
# The nets are the patch's 514 and the 261 whose wires pass over new gates,
# with a quarter more for held neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 320

[[goal]]
figure = "nets_rerouted"
max    = 970
