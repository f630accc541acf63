# ==============================================================================
# port_faults_twfl.tcl : mends of release 3.2 on the spares of twfl
# ==============================================================================

# The patch language is that of flow/metal_eco.tcl. Cell and net names are
# those of the routed layout of twfl_crossings (release 3.1, DEF 860e7e58).
# Each polarity is the count of inverters between a register and the net, as
# the stage's patch report lists it.

# ------------------------------------------------------------------------------
# Operand writes refused while a computation waits
# ------------------------------------------------------------------------------

# register_write is _02985_, and _02992_ and net7224 are its inverse. The
# write enables of LINE_LENGTH, VELOCITY and REMOTE_LO take ~register_write
# | de_waiting in its place, and that of REMOTE_HI, which also starts the
# computation through de_start_q, takes register_write & ~de_waiting.
# de_waiting is de_pending_q | state DELTA, and _04864_ is the state decode
spare waiting_n nor2_2 _39040_
connect waiting_n A {pin:u_distance.de_pending_q$_DFF_PN0_/Q}
connect waiting_n B {pin:_40901_/Y}
connect waiting_n Y new:waiting_n

spare waiting inv_2 _39040_
connect waiting A new:waiting_n
connect waiting Y new:waiting

spare write_open nor2_2 _39040_
connect write_open A {pin:_39029_/Y}
connect write_open B new:waiting
connect write_open Y new:write_open

spare write_open_n inv_2 _39040_
connect write_open_n A new:write_open
connect write_open_n Y new:write_open_n

move _39032_ A2 new:write_open_n
move _39033_ A2 new:write_open_n
move _39043_ A2 new:write_open_n
move _39040_ B new:write_open

# The error term: register_write & de_waiting & (one of the four words).
# The words come from the decode terms of the same enables: ~line_length
# _00973_, ~velocity _00975_, ~remote_lo net4061 and ~remote_hi _00730_.
spare write_waiting nor2_2 _39040_
connect write_waiting A {pin:rebuffer7224/Y}
connect write_waiting B new:waiting_n
connect write_waiting Y new:write_waiting

spare words_length nand2_2 _39032_
connect words_length A {pin:_37010_/Y}
connect words_length B {pin:_37012_/Y}
connect words_length Y new:words_length

spare words_remote nand2_2 _39043_
connect words_remote A {pin:rebuffer4061/Y}
connect words_remote B {pin:_36767_/Y}
connect words_remote Y new:words_remote

spare refuse_n a22oi_1 _39040_
connect refuse_n A1 new:write_waiting
connect refuse_n A2 new:words_length
connect refuse_n B1 new:write_waiting
connect refuse_n B2 new:words_remote
connect refuse_n Y new:refuse_n

# The refusal joins the error term by the register, 0.9 mm from the
# decode, so a buffer drives the long wire. The mux takes the place of the
# two hold buffers after hold10723, which are bypassed with their input
# tied low. The old term has no room for the mux and both buffers, and its
# hold check keeps room without the buffers.
spare refuse_drive buf_4 _39040_
connect refuse_drive A new:refuse_n
connect refuse_drive X new:refuse_far_n

spare error_high tiehi hold10723
connect error_high L_HI new:error_high

spare error_refused mux2_2 hold10723
connect error_refused S new:refuse_far_n
connect error_refused A0 new:error_high
connect error_refused A1 {pin:hold10723/X}
connect error_refused X new:error_refused
move eco_crossings_error_join A new:error_refused
move hold10724 A {pin:spare_57_tie_3/L_LO}

# ------------------------------------------------------------------------------
# DE_BUSY while the record waits
# ------------------------------------------------------------------------------

# _37182_ gives ~DE_BUSY for the read multiplexer from de_pending_q on B1
spare busy_waiting mux2_2 _37182_
connect busy_waiting S {pin:u_distance.de_valid_q$_DFFE_PN0P_/Q}
connect busy_waiting A0 {pin:u_distance.de_pending_q$_DFF_PN0_/Q}
connect busy_waiting A1 new:busy_high
connect busy_waiting X new:busy_waiting
spare busy_high tiehi _37182_
connect busy_high L_HI new:busy_high
move _37182_ B1 new:busy_waiting

# ------------------------------------------------------------------------------
# Fault record ahead of a waiting double-ended record
# ------------------------------------------------------------------------------

# The event unit reads ~de_rec_valid from _01999_ at _38044_ and _39260_,
# and takes ~(de_valid_q & ~fault_valid_q) in its place. _02004_ is
# ~fault_valid_q. The distance unit keeps _01999_.
spare double_held nand2_2 _39260_
connect double_held A {pin:u_distance.de_valid_q$_DFFE_PN0P_/Q}
connect double_held B {pin:_38041_/Y}
connect double_held Y new:double_held
move _38044_ A new:double_held
move _39260_ A2 new:double_held

# ------------------------------------------------------------------------------
# Write half held through a core reset
# ------------------------------------------------------------------------------

# write_stale_q sits on a free-running aclk leaf with the slave's reset.
# _00650_ is ~core_ready, and every load takes ~core_ready | write_stale_q in
# its place. The flop reads ~core_ready after the two delay cells of hold10704
# and hold10705, as the slave's registers do.
spare stale sdfrbp_1 {u_axi.aw_held_q$_DFF_PN0_}
connect stale Q {net:u_axi.write_stale_q}

spare closed_high tiehi _39196_
connect closed_high L_HI new:closed_high

spare closed mux2_2 _39196_
connect closed S {net:u_axi.write_stale_q}
connect closed A0 {pin:_36689_/Y}
connect closed A1 new:closed_high
connect closed X new:core_closed
move _39196_ A new:core_closed
move hold10704 A new:core_closed

spare half_held_n nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect half_held_n A {pin:u_axi.aw_held_q$_DFF_PN0_/D}
connect half_held_n B {pin:u_axi.w_held_q$_DFF_PN0_/D}
connect half_held_n Y new:half_held_n

spare open_fresh nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect open_fresh A {net:u_axi.write_stale_q}
connect open_fresh B {pin:hold10705/X}
connect open_fresh Y new:open_fresh

spare stale_next nor2_2 {u_axi.aw_held_q$_DFF_PN0_}
connect stale_next A new:half_held_n
connect stale_next B new:open_fresh
connect stale_next Y new:stale_next
connect stale D new:stale_next
