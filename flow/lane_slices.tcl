# Lane slice columns

# Each column is {name fields width}, in stage order from west to east. The
# fields are {pattern lsb msb ...} with names under g_lane[L].u_lane. and %d
# for the bit. A column fills its rows from the bottom, field by field and
# each field from its lsb up, so bit 0 of the first field is lowest.
# v2mu_*_q and umu_*_q keep only their upper bits, from 9 and 10. The
# rotator queue, the pilot correlator and the interpolation fraction mu are
# left to the placer: the queue is storage rather than a stage, and the
# other two feed both the I and the Q column of a stage.
set lane_slice_columns {
  {derot {
    u_nco.derot_i_q[%d] 0 15
    u_nco.derot_q_q[%d] 0 15
  } 32}

  {window_i {
    u_farrow.window_i_q[0][%d] 0 15
    u_farrow.window_i_q[1][%d] 0 15
    u_farrow.window_i_q[2][%d] 0 15
  } 48}
  {window_q {
    u_farrow.window_q_q[0][%d] 0 15
    u_farrow.window_q_q[1][%d] 0 15
    u_farrow.window_q_q[2][%d] 0 15
  } 48}

  {taps_i {
    u_farrow.taps_b_i_q[%d] 0 15
    u_farrow.taps_v1_i_q[%d] 0 18
    u_farrow.taps_v2_i_q[%d] 0 17
  } 53}
  {taps_q {
    u_farrow.taps_b_q_q[%d] 0 15
    u_farrow.taps_v1_q_q[%d] 0 18
    u_farrow.taps_v2_q_q[%d] 0 17
  } 53}

  {v2mu_i {
    u_farrow.v2mu_b_i_q[%d] 0 15
    u_farrow.v2mu_v1_i_q[%d] 0 18
    u_farrow.v2mu_i_q[%d] 9 27
  } 54}
  {v2mu_q {
    u_farrow.v2mu_b_q_q[%d] 0 15
    u_farrow.v2mu_v1_q_q[%d] 0 18
    u_farrow.v2mu_q_q[%d] 9 27
  } 54}

  {u {
    u_farrow.u_b_i_q[%d] 0 15
    u_farrow.u_i_q[%d] 0 18
    u_farrow.u_b_q_q[%d] 0 15
    u_farrow.u_q_q[%d] 0 18
  } 70}

  {umu {
    u_farrow.umu_b_i_q[%d] 0 15
    u_farrow.umu_i_q[%d] 10 28
    u_farrow.umu_b_q_q[%d] 0 15
    u_farrow.umu_q_q[%d] 10 28
  } 70}

  {symbol {
    u_farrow.symbol_i_q[%d] 0 15
    u_farrow.symbol_q_q[%d] 0 15
  } 32}

  {rotator_product_i {
    u_rotator.product_ic_q[%d] 0 28
    u_rotator.product_qs_q[%d] 0 28
  } 58}
  {rotator_product_q {
    u_rotator.product_qc_q[%d] 0 28
    u_rotator.product_is_q[%d] 0 28
  } 58}

  {rotated {
    u_rotator.rotated_i_q[%d] 0 15
    u_rotator.rotated_q_q[%d] 0 15
  } 32}

  {diagonal {
    u_demapper.diagonal_i_q[%d] 0 15
    u_demapper.diagonal_q_q[%d] 0 15
    u_demapper.diagonal_e_q[%d] 0 16
    u_demapper.diagonal_f_q[%d] 0 16
  } 66}

  {partial_magnitude {
    u_demapper.partial_zero_q[%d] 0 15
    u_demapper.partial_one_q[%d] 0 15
  } 32}
  {partial_signed {
    u_demapper.partial_q[0][%d] 0 16
    u_demapper.partial_q[1][%d] 0 16
    u_demapper.partial_q[2][%d] 0 16
    u_demapper.partial_q[3][%d] 0 16
  } 68}

  {metric {
    u_demapper.metric_bit0_q[%d] 0 15
    u_demapper.metric_bit1_q[%d] 0 16
    u_demapper.metric_bit2_q[%d] 0 16
  } 50}

  {scaled {
    u_demapper.scaled_bit0_q[%d] 0 7
    u_demapper.scaled_bit1_q[%d] 0 8
    u_demapper.scaled_bit2_q[%d] 0 8
  } 26}

  {llr {
    u_demapper.llr_q[%d] 0 17
  } 18}
}
