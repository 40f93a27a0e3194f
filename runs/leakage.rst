Leakage and Vt mix, closed and recovered
========================================

The requirements ask for the TT leakage and the Vt mix of the closed database
(after the ECO stage) and of the recovered one (after the Vt swaps of the
leakage recovery stage). Both come from ``make leakage`` on the routed run
build/be3 (flow of commit 08fdba4, RTL of 0e0b7ae), one TT session a database,
with the extracted parasitics::

    LEAKAGE 5_3_eco      cells_uW 258.70 macros_uW 1160.00 total_uW 1418.70
    LEAKAGE 5_4_recover  cells_uW 238.90 macros_uW 1160.00 total_uW 1398.90

.. list-table::
   :header-rows: 1

   * - database
     - cell leakage at TT (uW)
     - SLVT
     - LVT
     - RVT
     - cells
   * - closed (5_3_eco)
     - 258.7
     - 8,640 (6.7%)
     - 17,215 (13.4%)
     - 102,303 (79.8%)
     - 128,158
   * - recovered (5_4_recover)
     - 238.9
     - 7,159 (5.6%)
     - 12,337 (9.6%)
     - 108,662 (84.8%)
     - 128,158

The limits are SLVT at most 32% and RVT at least 30% of the cells; both
databases meet them by a wide margin. The recovery saves 7.7% of the cell
leakage: synthesis maps to RVT first, so only about a fifth of the cells start
on a faster flavour, and the clock tree's 2,000 or so SLVT cells are left
alone. The SRAM leakage (1.16 mW, from the macros' typical views) is the larger
part and does not change. Figures that rest on the SRAMs' views are estimates,
since the kit gives those views at the typical corner only.

The recovered database is the one signed off; its setup slack at SS by the
flow's extraction falls from +26.7 to +5.6 ps, since the recovery keeps 5 ps.
