# ==============================================================================
# port_faults_twfl_compact.tcl : mends of release 3.2 on twfl_compact
# ==============================================================================

# The patch language is that of flow/metal_eco.tcl. Cell and net names are
# those of the routed layout of twfl_compact_crossings (release 3.1, DEF
# 6c28f50e), and the logic is that of port_faults_twfl.tcl.

# ------------------------------------------------------------------------------
# Operand writes refused while a computation waits
# ------------------------------------------------------------------------------

# register_write is _02845_, and _02851_ and net8861 are its inverse
# de_waiting is de_pending_q | state DELTA, and _05136_ is the state decode
spare waiting_n nor2_2 _38419_
connect waiting_n A {pin:u_distance.de_pending_q$_DFF_PN0_/Q}
connect waiting_n B {pin:_40585_/Y}
connect waiting_n Y new:waiting_n

spare waiting inv_2 _38419_
connect waiting A new:waiting_n
connect waiting Y new:waiting

spare write_open nor2_2 _38419_
connect write_open A {pin:_38300_/Y}
connect write_open B new:waiting
connect write_open Y new:write_open

spare write_open_n inv_2 _38419_
connect write_open_n A new:write_open
connect write_open_n Y new:write_open_n

move _38304_ A2 new:write_open_n
move _38305_ A2 new:write_open_n
move _38421_ A2 new:write_open_n
move _38419_ A new:write_open

# Decode terms of the same enables: ~line_length _02651_, ~velocity net3122,
# ~remote_lo _00581_ and ~remote_hi net3228
spare write_waiting nor2_2 _38419_
connect write_waiting A {pin:rebuffer8861/Y}
connect write_waiting B new:waiting_n
connect write_waiting Y new:write_waiting

spare words_length nand2_2 _38304_
connect words_length A {pin:_38100_/Y}
connect words_length B {pin:rebuffer3122/Y}
connect words_length Y new:words_length

spare words_remote nand2_2 _38421_
connect words_remote A {pin:_36030_/X}
connect words_remote B {pin:rebuffer3228/Y}
connect words_remote Y new:words_remote

spare refuse_n a22oi_1 _38419_
connect refuse_n A1 new:write_waiting
connect refuse_n A2 new:words_length
connect refuse_n B1 new:write_waiting
connect refuse_n B2 new:words_remote
connect refuse_n Y new:refuse_n

# The refusal joins the error term by the register, so a buffer drives the
# long wire. The mux takes the place of the last hold buffer, hold13266,
# which is bypassed with its input tied low.
spare refuse_drive buf_4 _38419_
connect refuse_drive A new:refuse_n
connect refuse_drive X new:refuse_far_n

spare error_high tiehi hold13266
connect error_high L_HI new:error_high

spare error_refused mux2_2 hold13266
connect error_refused S new:refuse_far_n
connect error_refused A0 new:error_high
connect error_refused A1 {pin:hold12994/X}
connect error_refused X new:error_refused
move eco_crossings_error_join A new:error_refused
move hold13266 A {pin:spare_54_tie_3/L_LO}

# ------------------------------------------------------------------------------
# DE_BUSY while the record waits
# ------------------------------------------------------------------------------

# _36068_ gives ~DE_BUSY for the read multiplexer from de_pending_q on B1
spare busy_high tiehi _36068_
connect busy_high L_HI new:busy_high

spare busy_waiting mux2_2 _36068_
connect busy_waiting S {pin:u_distance.de_valid_q$_DFFE_PN0P_/Q}
connect busy_waiting A0 {pin:u_distance.de_pending_q$_DFF_PN0_/Q}
connect busy_waiting A1 new:busy_high
connect busy_waiting X new:busy_waiting
move _36068_ B1 new:busy_waiting

# ------------------------------------------------------------------------------
# Fault record ahead of a waiting double-ended record
# ------------------------------------------------------------------------------

# The event unit reads ~de_rec_valid from _03392_ at _38842_. _03394_ is
# ~fault_valid_q. The distance unit keeps _03392_.
spare double_held nand2_2 _38842_
connect double_held A {pin:u_distance.de_valid_q$_DFFE_PN0P_/Q}
connect double_held B {pin:_38843_/Y}
connect double_held Y new:double_held
move _38842_ B1 new:double_held

# ------------------------------------------------------------------------------
# Write half held through a core reset
# ------------------------------------------------------------------------------

# _00452_ is core_ready, and both loads take core_ready & ~write_stale_q,
# with the mux's A1 left on its tie cell. The flop reads the inverse of the
# delayed term from _38728_, as the slave's registers do.
spare stale sdfrbp_1 {u_axi.aw_held_q$_DFF_PN0_}
connect stale Q {net:u_axi.write_stale_q}

spare open mux2_2 _35903_
connect open S {net:u_axi.write_stale_q}
connect open A0 {pin:_35903_/Y}
connect open X new:core_open
move hold12505 A new:core_open
move hold12602 A new:core_open

spare half_held_n nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect half_held_n A {pin:u_axi.aw_held_q$_DFF_PN0_/D}
connect half_held_n B {pin:u_axi.w_held_q$_DFF_PN0_/D}
connect half_held_n Y new:half_held_n

spare open_fresh nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect open_fresh A {net:u_axi.write_stale_q}
connect open_fresh B {pin:_38728_/Y}
connect open_fresh Y new:open_fresh

spare stale_next nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect stale_next A new:half_held_n
connect stale_next B new:open_fresh
connect stale_next Y new:stale_next
connect stale D new:stale_next
