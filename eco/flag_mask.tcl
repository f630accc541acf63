# ==============================================================================
# flag_mask.tcl : FLAG_MASK of release 1.2 on the spares of release 1.1
# ==============================================================================

# spare NAME KIND ANCHOR      the free spare of KIND nearest the cell ANCHOR
# spare NAME KIND = SPARE     that spare cell
# clock NAME GATE             the clock leaf of a spare flop: free or its gate
# connect NAME PIN NET        a pin of a spare onto NET
# move CELL PIN NET           a pin of a cell of release 1.1 onto NET
#
# NET is new:NAME (a new net eco_NAME), net:NAME (a new net of that name) or
# pin:CELL/PIN, the net on that pin in release 1.1 before any move. The
# outputs of the mask register take the names of the synthesized netlist's,
# so that equivalence pairs the registers by name.

# ------------------------------------------------------------------------------
# Mask register
# ------------------------------------------------------------------------------

# Bit 0 sits on a free-running leaf. Bits 1 and 2 sit on leaves of the read
# data gate, whose enable holds new_request, which every write of the mask
# needs.
spare mask_0 sdfrbp_1 = spare_47_sdfrbp_1_0
spare mask_1 sdfrbp_1 = spare_50_sdfrbp_1_0
spare mask_2 sdfrbp_1 = spare_61_sdfrbp_1_0
clock mask_0 free
clock mask_1 {u_regs.u_gate_read.u_cell}
clock mask_2 {u_regs.u_gate_read.u_cell}

# Core reset, from nets early in its tree with room below fanout 8, since
# the clear arc of a mask bit reaches trig_flag within the output budget
connect mask_0 RESET_B {pin:u_event.sequence_q\[13\]$_DFFE_PN0P_/RESET_B}
connect mask_1 RESET_B {pin:u_regs.rdata_q\[22\]$_DFF_PN0_/RESET_B}
connect mask_2 RESET_B {pin:u_regs.rdata_q\[22\]$_DFF_PN0_/RESET_B}

# Each bit holds its value unless the write strobe is high
spare hold_0 mux2_2 spare_47_sdfrbp_1_0
spare hold_1 mux2_2 spare_50_sdfrbp_1_0
spare hold_2 mux2_2 spare_61_sdfrbp_1_0
connect hold_0 S new:write
connect hold_1 S new:write
connect hold_2 S new:write
connect hold_0 A0 {net:u_regs.flag_mask_q\[0\]}
connect hold_1 A0 {net:u_regs.flag_mask_q\[1\]}
connect hold_2 A0 {net:u_regs.flag_mask_q\[2\]}

# bus_wdata comes from the aclk side. Each bit is taken after the hold delay
# cells that the existing clk registers read it through.
connect hold_0 A1 {pin:hold13063/X}
connect hold_1 A1 {pin:rebuffer1980/X}
connect hold_2 A1 {pin:rebuffer1992/X}
connect hold_0 X new:mask_next_0
connect hold_1 X new:mask_next_1
connect hold_2 X new:mask_next_2
connect mask_0 D new:mask_next_0
connect mask_1 D new:mask_next_1
connect mask_2 D new:mask_next_2
connect mask_0 Q {net:u_regs.flag_mask_q\[0\]}
connect mask_1 Q {net:u_regs.flag_mask_q\[1\]}
connect mask_2 Q {net:u_regs.flag_mask_q\[2\]}

# Scan: each bit goes into a chain right after a register of its own leaf
connect mask_0 SCE {pin:u_event.sequence_q\[15\]$_DFFE_PN0P_/SCE}
connect mask_1 SCE {pin:u_regs.rdata_q\[22\]$_DFF_PN0_/SCE}
connect mask_2 SCE {pin:u_axi.req_addr_q\[6\]$_SDFF_PP0_/SCE}
connect mask_0 SCD {pin:u_event.word_q\[0\]$_DFFE_PN0P_/Q}
connect mask_1 SCD {pin:u_regs.rdata_q\[31\]$_DFF_PN0_/Q}
connect mask_2 SCD {pin:u_regs.rdata_q\[14\]$_DFF_PN0_/Q}
move {u_event.sequence_q\[0\]$_DFFE_PN0P_} SCD {net:u_regs.flag_mask_q\[0\]}
move {u_regs.rdata_q\[1\]$_DFF_PN0_} SCD {net:u_regs.flag_mask_q\[1\]}
move {u_regs.rdata_q\[24\]$_DFF_PN0_} SCD {net:u_regs.flag_mask_q\[2\]}

# ------------------------------------------------------------------------------
# Address decode
# ------------------------------------------------------------------------------

# Every input of the decode comes from the aclk side, whose paths into clk
# registers carry a hold uncertainty of 0.55 ns. The decode for the mask and
# read data registers therefore reads the address bits after the hold delay
# cells of the existing decode, in the polarity found there:
#   a8 hold12833    a7 _36588_     ~a6 hold12950      ~a4 _37105_
#   ~a9 hold13057   ~a3 hold12758  a2 hold12696       ~a5 _36595_
#   ~(a15..a10 != 0) _36592_       aligned hold13347
# Each polarity is the count of inverters between the address register and
# the net, as the stage's log lists it.
# Bits 8, 7, 6 and 4 are found near y = 730 um, the others near y = 1060 um.
spare zero_8_7 nor2_2 hold12833
connect zero_8_7 A {pin:hold12833/X}
connect zero_8_7 B {pin:_36588_/Y}
connect zero_8_7 Y new:zero_8_7

spare low_n nand2_2 hold12950
connect low_n A new:zero_8_7
connect low_n B {pin:hold12950/X}
connect low_n Y new:low_n

spare match_low nor2_2 hold12950
connect match_low A new:low_n
connect match_low B {pin:_37105_/Y}
connect match_low Y new:match_low

spare set_9_3 nand2_2 _36592_
connect set_9_3 A {pin:hold13057/X}
connect set_9_3 B {pin:hold12758/X}
connect set_9_3 Y new:set_9_3

spare zero_2_one_5 nor2_2 _36592_
connect zero_2_one_5 A {pin:hold12696/X}
connect zero_2_one_5 B {pin:_36595_/Y}
connect zero_2_one_5 Y new:zero_2_one_5

spare high_n nand2_2 _36592_
connect high_n A new:zero_2_one_5
connect high_n B {pin:_36592_/Y}
connect high_n Y new:high_n

spare match_high nor2_2 _36592_
connect match_high A new:set_9_3
connect match_high B new:high_n
connect match_high Y new:match_high

spare word_n nand2_2 _36592_
connect word_n A new:match_high
connect word_n B new:match_low
connect word_n Y new:word_n

spare word inv_2 _36592_
connect word A new:word_n
connect word Y new:word

spare hit_n nand2_2 hold13347
connect hit_n A new:word
connect hit_n B {pin:hold13347/X}
connect hit_n Y new:hit_n

# Delay of hit_n on its way to the register file: buffers (exclusive-or
# gates with one input on their tie cell) in three clusters
spare hit_delay_1 xor2_1 = spare_47_xor2_1_0
connect hit_delay_1 A new:hit_n
connect hit_delay_1 X new:hit_delay_1

spare hit_delay_2 xor2_1 = spare_48_xor2_1_0
connect hit_delay_2 A new:hit_delay_1
connect hit_delay_2 X new:hit_delay_2

spare hit_delay_3 xor2_1 = spare_49_xor2_1_0
connect hit_delay_3 A new:hit_delay_2
connect hit_delay_3 X new:hit_late_n

# The error register has hold delay cells after its patch, so it takes a
# decode of the address registers themselves, which arrives earlier.
# Bits 15 to 10 come from the existing or-tree (_00719_).
spare fast_aligned nor2_2 {u_axi.req_addr_q\[1\]$_SDFF_PP0_}
connect fast_aligned A {pin:u_axi.req_addr_q\[1\]$_SDFF_PP0_/Q}
connect fast_aligned B {pin:u_axi.req_addr_q\[0\]$_SDFF_PP0_/Q}
connect fast_aligned Y new:fast_aligned

spare fast_word_n nand2_2 {u_axi.req_addr_q\[1\]$_SDFF_PP0_}
connect fast_word_n A new:fast_zero_3_2
connect fast_word_n B new:fast_aligned
connect fast_word_n Y new:fast_word_n

spare fast_zero_9_8 nor2_2 {u_axi.req_addr_q\[9\]$_SDFF_PP0_}
connect fast_zero_9_8 A {pin:u_axi.req_addr_q\[9\]$_SDFF_PP0_/Q}
connect fast_zero_9_8 B {pin:u_axi.req_addr_q\[8\]$_SDFF_PP0_/Q}
connect fast_zero_9_8 Y new:fast_zero_9_8

spare fast_zero_7_6 nor2_2 {u_axi.req_addr_q\[7\]$_SDFF_PP0_}
connect fast_zero_7_6 A {pin:u_axi.req_addr_q\[7\]$_SDFF_PP0_/Q}
connect fast_zero_7_6 B {pin:u_axi.req_addr_q\[6\]$_SDFF_PP0_/Q}
connect fast_zero_7_6 Y new:fast_zero_7_6

spare fast_zero_3_2 nor2_2 {u_axi.req_addr_q\[3\]$_SDFF_PP0_}
connect fast_zero_3_2 A {pin:u_axi.req_addr_q\[3\]$_SDFF_PP0_/Q}
connect fast_zero_3_2 B {pin:u_axi.req_addr_q\[2\]$_SDFF_PP0_/Q}
connect fast_zero_3_2 Y new:fast_zero_3_2

spare fast_ones_5_4_n nand2_2 {u_axi.req_addr_q\[5\]$_SDFF_PP0_}
connect fast_ones_5_4_n A {pin:u_axi.req_addr_q\[5\]$_SDFF_PP0_/Q}
connect fast_ones_5_4_n B {pin:u_axi.req_addr_q\[4\]$_SDFF_PP0_/Q}
connect fast_ones_5_4_n Y new:fast_ones_5_4_n

spare fast_low_n nand2_2 _37190_
connect fast_low_n A new:fast_zero_9_8
connect fast_low_n B new:fast_zero_7_6
connect fast_low_n Y new:fast_low_n

spare fast_low_word nor2_2 _37190_
connect fast_low_word A new:fast_low_n
connect fast_low_word B new:fast_word_n
connect fast_low_word Y new:fast_low_word

spare fast_high nor2_2 {u_axi.req_addr_q\[4\]$_SDFF_PP0_}
connect fast_high A {pin:_36591_/X}
connect fast_high B new:fast_ones_5_4_n
connect fast_high Y new:fast_high

spare fast_hit_n nand2_2 _37190_
connect fast_hit_n A new:fast_low_word
connect fast_hit_n B new:fast_high
connect fast_hit_n Y new:fast_hit_n

spare fast_hit inv_2 _37190_
connect fast_hit A new:fast_hit_n
connect fast_hit Y new:fast_hit

# ------------------------------------------------------------------------------
# Read and write strobes
# ------------------------------------------------------------------------------

# A read takes the existing, delayed read term ~(new_request & aligned &
# ~bus_write) of the read data registers, net3794.
spare read nor2_2 {u_regs.u_gate_read.u_cell}
connect read A new:hit_late_n
connect read B {pin:rebuffer3794/Y}
connect read Y new:read

# A write needs new_request (_00597_), bus_write after its delay cells
# (_01319_) and the full strobe, whose inverse comes after its delay cells
# (net13730). The term is delayed further like hit.
spare request_write_n nand2_2 _36470_
connect request_write_n A {pin:_36470_/Y}
connect request_write_n B {pin:_37191_/Y}
connect request_write_n Y new:request_write_n

spare full_write nor2_2 _36470_
connect full_write A new:request_write_n
connect full_write B {pin:hold13806/X}
connect full_write Y new:full_write

spare full_write_n inv_2 = spare_33_inv_2_0
connect full_write_n A new:full_write
connect full_write_n Y new:full_write_n

spare write_delay_1 xor2_1 = spare_33_xor2_1_0
connect write_delay_1 A new:full_write_n
connect write_delay_1 X new:write_delay_1

spare write_delay_2 xor2_1 = spare_34_xor2_1_0
connect write_delay_2 A new:write_delay_1
connect write_delay_2 X new:write_delay_2

spare write_delay_3 xor2_1 = spare_35_xor2_1_0
connect write_delay_3 A new:write_delay_2
connect write_delay_3 X new:full_write_late_n

spare write nor2_2 {u_regs.u_gate_read.u_cell}
connect write A new:hit_late_n
connect write B new:full_write_late_n
connect write Y new:write

# ------------------------------------------------------------------------------
# Response
# ------------------------------------------------------------------------------

# error_q takes 0 for a read and a full write of FLAG_MASK. The mux keeps its
# A0 input on its tie cell, and goes ahead of the hold delay cells in front of
# error_q, whose path has no room for it after them.
# The error path takes the early decode, the write term before its delay,
# and the read term _01320_ of the existing logic:
# accepted_n = ~(hit & read_term | hit & full_write).
spare accepted_n a22oi_1 hold13088
connect accepted_n A1 new:fast_hit
connect accepted_n A2 {pin:_37192_/X}
connect accepted_n B1 new:fast_hit
connect accepted_n B2 new:full_write
connect accepted_n Y new:accepted_n

# The mux takes the place of one of the three hold delay cells in front of
# error_q, which is bypassed and has its input tied low: the path through
# the mux has no room for it, and the hold check keeps room without it.
move hold13090 A {pin:hold13088/X}
move hold13089 A {pin:spare_47_tie_2/L_LO}

spare error_next mux2_2 hold13088
connect error_next S new:accepted_n
connect error_next A1 {pin:hold13088/A}
connect error_next X new:error_next
move hold13088 A new:error_next

# Read data bits 2 to 0 take the mask on a read of FLAG_MASK, where they were 0
spare read_data_0 mux2_2 {u_regs.rdata_q\[0\]$_DFF_PN0_}
connect read_data_0 S new:read
connect read_data_0 A0 {pin:u_regs.rdata_q\[0\]$_DFF_PN0_/D}
connect read_data_0 A1 {net:u_regs.flag_mask_q\[0\]}
connect read_data_0 X new:read_data_0
move {u_regs.rdata_q\[0\]$_DFF_PN0_} D new:read_data_0

spare read_data_1 mux2_2 {u_regs.rdata_q\[1\]$_DFF_PN0_}
connect read_data_1 S new:read
connect read_data_1 A0 {pin:u_regs.rdata_q\[1\]$_DFF_PN0_/D}
connect read_data_1 A1 {net:u_regs.flag_mask_q\[1\]}
connect read_data_1 X new:read_data_1
move {u_regs.rdata_q\[1\]$_DFF_PN0_} D new:read_data_1

spare read_data_2 mux2_2 {u_regs.rdata_q\[2\]$_DFF_PN0_}
connect read_data_2 S new:read
connect read_data_2 A0 {pin:u_regs.rdata_q\[2\]$_DFF_PN0_/D}
connect read_data_2 A1 {net:u_regs.flag_mask_q\[2\]}
connect read_data_2 X new:read_data_2
move {u_regs.rdata_q\[2\]$_DFF_PN0_} D new:read_data_2

# ------------------------------------------------------------------------------
# Trip flag outputs
# ------------------------------------------------------------------------------

# Each output buffer takes its flag through a mux whose A1 input stays on its
# tie cell, so a set mask bit drives the port low. The mux sits by the flag
# register and reads its output ahead of the buffers there, since the path
# from the core reset through the flag register to trig_flag has little room.
# A buffer next to each mask register drives the long wire to the muxes.
spare mask_drive_0 buf_4 spare_47_sdfrbp_1_0
spare mask_drive_1 buf_4 spare_50_sdfrbp_1_0
spare mask_drive_2 buf_4 spare_61_sdfrbp_1_0
connect mask_drive_0 A {net:u_regs.flag_mask_q\[0\]}
connect mask_drive_1 A {net:u_regs.flag_mask_q\[1\]}
connect mask_drive_2 A {net:u_regs.flag_mask_q\[2\]}
connect mask_drive_0 X new:mask_far_0
connect mask_drive_1 X new:mask_far_1
connect mask_drive_2 X new:mask_far_2

spare flag_0 mux2_2 {u_detector_alpha.flag_q$_DFFE_PN0P_}
connect flag_0 S new:mask_far_0
connect flag_0 A0 {pin:u_detector_alpha.flag_q$_DFFE_PN0P_/Q}
connect flag_0 X new:flag_0
move output11871 A new:flag_0

spare flag_1 mux2_2 {u_detector_beta.flag_q$_DFFE_PN0P_}
connect flag_1 S new:mask_far_1
connect flag_1 A0 {pin:u_detector_beta.flag_q$_DFFE_PN0P_/Q}
connect flag_1 X new:flag_1
move output11872 A new:flag_1

spare flag_2 mux2_2 {u_detector_zero.flag_q$_DFFE_PN0P_}
connect flag_2 S new:mask_far_2
connect flag_2 A0 {pin:u_detector_zero.flag_q$_DFFE_PN0P_/Q}
connect flag_2 X new:flag_2
move output11873 A new:flag_2
