.. ===========================================================================
.. pnr_09_sram_views.rst : SRAM read paths and the capacitance limit
.. ===========================================================================

=============================================
Run pnr-09: SRAM Read Paths
=============================================

Netlist: synthesis of commit ff85c86, 8 lanes, 42,904 cells. Stage reached:
GDS, and the sign-off groups ``slack``, ``electrical`` and ``clocks``.

1. Symptom
==========

The layout of commit ff85c86 passed the sign-off timing groups with only
+0.050 ns of setup slack at the slow corner, against +0.181 ns in the flow's
own extraction. The worst path ran from a ring macro to its read data
register:

.. code-block:: text

    1.5297 ^ u_ring_beta.u_sram_1.u_macro/A_CLK
    6.7615    8.2912 ^ u_ring_beta.u_sram_1.u_macro/A_DOUT[40]
    0.1049    8.3961 ^ rebuffer1659/X (sg13g2_buf_1)
    0.5817    8.9778 ^ rebuffer12881/X (sg13g2_buf_2)    255 fF, slew 0.82 ns
    0.1815    9.1594 ^ u_ring_beta.search_gen.search_bank_high_q[40]$_DFF_P_/D
    0.0503   slack (MET)

A setup margin of 0.1 ns in every repair made it worse. At global route the
read paths of the alpha ring failed by 0.58 ns, each through a one-drive
buffer on the read data pin:

.. code-block:: text

    6.757    8.059 ^ u_ring_alpha.u_sram_1.u_macro/A_DOUT[16]
    1.371    9.430 ^ rebuffer1512/X (sg13g2_buf_1)    0.297 pF
   -0.626   slack (VIOLATED)

2. Cause
========

The flow read the SRAM timing views of the flow platform, which give each
``A_DOUT`` pin a capacitance limit of ``"6.4e-14"`` in a library whose unit
is the picofarad. No load meets that limit, so every repair found 389
capacitance violations, 384 of them on read data pins, and put the smallest
buffer on each pin. That buffer then drove the whole wire to the registers.
The kit's own views are the same line for line, except that they give
0.064 pF there, which is also the limit that sign-off applies.

The flow now reads the SRAM views from the kit in every stage. The global
route stage keeps the same setup margin as the others, since the margin had
not caused the loss. The ECO stage also acts on setup slack under the
margin of 0.10 ns, because sign-off extracts the slow corner with 12% more
capacitance than the flow's rules give.

3. Figures
==========

The run before and after the change of views is compared below. The first
column is the layout of commit ff85c86 with the platform's views and no
setup margin.

=============================== =================== ===================
Figure                          Platform views      Kit views
=============================== =================== ===================
Capacitance violations found    389                 16
Setup WNS at global route       +0.049 ns           +0.712 ns
Setup WNS extracted, slow       +0.181 ns           +0.740 ns
Hold WNS extracted, fast        +0.052 ns           +0.054 ns
Sign-off setup slack            +0.050 ns           +0.733 ns
Sign-off hold slack             +0.048 ns           +0.049 ns
Hold cells                      295 (0.34%)         376 (0.45%)
Router violations               0                   0
=============================== =================== ===================

4. Not Checked
==============

Nine host read data registers of the alpha and beta rings are placed at the
foot of the north band, several hundred microns from their macro, and the
rest lie in the ring channels or in the lane column beside them. They meet
timing with the kit's views, so the placement was left as it is.
