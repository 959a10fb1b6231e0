===================================================
power-1: power of the 975 MHz grade beside 1.0's
===================================================

Power is sign-off's figure: the workload run of the bench (``+test=workload``) gives the
activity, and the power check computes the power at TT in the functional mode, at the
period that the configuration signs off. The SRAMs draw what their Liberty and
``power.macro_mw`` state: 4 mW each at 900 MHz and 4.34 mW each at 975 MHz, so the macro
figures are estimates. Leakage by threshold-voltage flavour is our own count (``make
vt-leakage``, ``scripts/leakage_by_vt.py``): the standard cells' leakage from the TT
Liberty of each flavour, every state taken as equally likely, summed over the final DEF. It
was seen to fail on a bad input (only the LVT files given: ``FAIL, no leakage for 168
cells``).

Figures: release 1.0 and 1.2 from the sign-off of each configuration in the whole run
signoff-6 (commit ``eedc872``); the leakage by flavour from the script of ``make
vt-leakage`` run on the final DEFs of 1.0 and of the grade in the build folder of
signoff-6, after that run ended.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0, 900 MHz
     - 1.2, 975 MHz
     - change
   * - Total, workload run at TT
     - 159.7 mW
     - 173.1 mW
     - +8.4%
   * - SRAM group: their Liberty power and the power assumed per SRAM
     - 144.2 mW
     - 156.1 mW
     - +8.3%
   * - Internal power, standard cells and the SRAMs' Liberty internal power
     - 62.0 mW
     - 67.2 mW
     - +8.4%
   * - Switching
     - 6.8 mW
     - 7.4 mW
     - +9.0%
   * - Clock network
     - 3.5 mW
     - 3.9 mW
     - +10.5%
   * - Leakage (sign-off, SRAMs included)
     - 2.94 mW
     - 2.97 mW
     - +0.8%
   * - Energy of the workload run
     - 1,002.6 nJ in 6,277.2 ns
     - 1,003.2 nJ in 5,796.9 ns
     - +0.1%
   * - Standard cells, by flavour (cells)
     - LVT 16,617, RVT 36,756, SLVT 5,125
     - LVT 17,175, RVT 35,001, SLVT 7,062
     -
   * - SLVT share of the cells
     - 8.76%
     - 11.92%
     - limit 32%
   * - Standard-cell leakage, equal state probability, TT
     - 0.118 mW
     - 0.146 mW
     - +24%
   * - SLVT share of that leakage
     - 63.6%
     - 70.5%
     -

The grade spends the same energy on the same work in 7.6% less time, so its power rises
with the clock. The added SLVT cells (1,937 more than 1.0, from synthesis at the grade's
clock, timing repair and the ECO's Vt swaps) raise the standard cells' leakage by about a
quarter, but the standard cells' leakage is a small part of the total (0.15 of 2.97 mW at
TT in sign-off's figure, which holds the SRAMs' leakage too), so the total leakage
barely moves. Sign-off reports leakage at TT; at SS it is several times larger, which this
record does not measure.

The two rows on the SRAM group and internal power do not add up with the others: the SRAM
group holds the SRAMs' own Liberty power and the 4 mW (4.34 mW) assumed for each of the 22,
and the internal power holds the SRAMs' Liberty internal power as well as the cells'. The
parts apart, for every release and the compact derivative, are in runs/power-2.rst.
