==================================
Maunder-GEMV release notes, 1.0
==================================

1. Release
==========

Release 1.0 of ``maunder_gemv`` is the block built from commit ``22e4658``.
A clean rebuild of that commit with ``make signoff`` gave SIGNOFF PASS, and
the same build gave SIGNOFF PASS against the release bars, with every check
of the project passing (run r09). The limits are the specification's, with
the cell bar at 40,000 and the outline frozen with the RTL as a goal of at
most 19,036 um2 of die. The RTL has been frozen since commit ``ba22a27``.

2. Design
=========

The block multiplies a 2:4-sparse INT4 weight matrix, streamed on a 512-bit
AXI4-Stream port, by an INT8 activation vector held in eight 256x64 SRAMs,
and returns exact INT32 row sums on a 64-bit stream. Eight row lanes take 64
nonzeros a cycle, and the workload run measures 63.5. It is a flat ASAP7
hard macro of 121.554 by 156.600 um, with one clock at 941 ps at SS and one
synchronous reset. The main figures of the release build are given in the
following table.

==================================== ==============================
Figure                               Release 1.0 (run r09)
==================================== ==============================
Setup slack, func at SS              +29.1 ps
Hold slack, func at FF               +8.5 ps
Setup slack, shift at SS             +6,533 ps
Synthesized cells                    19,900
Placed cells (fill and taps aside)   24,138, of which 240 spare
Utilization after routing            56.1%
Static IR drop                       1.42% (9.9 mV), estimate
Power at TT, full load               69.7 mW, SRAMs 46.9 mW
Stalled and bubble power             7.0% and 7.0% of full load
SLVT share                           7.1%
Router and DRC markers               0, 0
==================================== ==============================

Since the block was first signed off (run r07), the flow places 220 spare gates
in 20 clusters for metal-only changes, runs an ECO stage between routing
and filler, and rewrites the timing models so that every arc carries the
block's own derates. The design specification and the integration notes
describe each.

3. Views
========

The views of the release build and their SHA-256 are given in the
following table. The files kept in ``views/`` equal these, and the sign-off
holds them equal to a rebuild. The GDS is written without dates, so a
rebuild of the same commit gives the same file.

=========================== ============ ==================================================================
View                        Kept         SHA-256
=========================== ============ ==================================================================
``maunder_gemv.gds``        build only   ``10884eab8f00b7cff878f854d3ebbbdfb9d1ecc14cb6e234a321026132715566``
``maunder_gemv.lef``        ``views/``   ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``     ``views/``   ``4ed60939094c6783921a252935307f59acb2f545581c22e60f1ceeee55a6d31f``
``maunder_gemv_FF.lib``     ``views/``   ``fd3361fd4aa8a2418fa37232bdec60120acddcc06604d2dddd53f8644f7af76e``
``maunder_gemv.v``          build only   ``9a56faa6b680b4bb5cab287bdf5fafea8da733aa378e6eb3d44e3ac10f211467``
``maunder_gemv.spef``       build only   ``032857e252642cbd8d6c17f474b9b90829f838a7a0fb74051fa348d450879c2e``
``maunder_gemv_func.sdc``   ``views/``   ``572c6652b425148c4ebdd067b0ac91865fa9df70154280e6f2b2dcd3d647cf88``
``maunder_gemv_shift.sdc``  ``views/``   ``7aa1808f495594d7627a726158635ec97d1518eddcbb42bb8c58bd8c6ba526ad``
=========================== ============ ==================================================================

The reference model is the package ``gemv_model`` in
``model/gemv_model.sv``. The integration notes say how each view is built
and what the chip supplies.

4. Known limitations
====================

* The SRAM has a typical timing view and no layout in the kit. Figures on
  SRAM paths, the SRAMs' power and the static drop are estimates, and DRC
  and LVS take the macro as a black box.
* The release layout was checked by 182 further draws of the sign-off's DRC
  (seeds 101 to 228, and odd seeds 1001 to 1107), each of 42 windows, and
  every draw passed with 0 markers. The windows of the first 86 draws to
  finish were listed by ``scripts/drc_windows.py``, and they reached 191 of
  the die's 208 windows. The windows of the other 96 draws were not listed.
  The 17 windows that no listed draw reached (column,line: 10,0 11,0 10,3
  5,5 10,5 10,6 7,9 10,9 7,10 11,10 2,11 5,11 7,11 11,13 8,14 10,14 12,15)
  are over the SRAMs or the keep-out, where the draw, which favours windows
  with more signal wire, rarely goes. They are unchecked unless one of the
  unlisted draws reached them (run r09).
* Four mutants of other draws of the sign-off survive the testbench. Their
  proofs from reset ended undecided, so they stay open (run r08).
* The timing models are compared with the block at one operating point, with
  no input transition and the constraints' loads. The minimum period and
  pulse width of ``clk`` and the output transitions are as the model writer
  gives them.
* The ECO stage's setup repair has run only on a deliberately slowed copy of
  an earlier layout, and its hold, slew and load repairs on none.
* ``scan_out`` is undefined in functional mode.

5. Open items
=============

* The chip's integration owner has not accepted the views.
* The figures that rest on the SRAM's typical-only view stay estimates until
  the memory's own views at SS and FF are available.
