==========================================================
r07: partial placement blockages over channels S, A and B
==========================================================

An attempt at r06's cause: the channels between the macro columns were
given partial placement blockages (``create_blockage -max_density 20``)
from the west edge of the west column to the east edge of the east
column, so that the global placer would leave them mostly to the wiring.
The base outline ran from the floorplan; everything else was as in r06.

.. code-block:: text

   [INFO FLW-0915] placed 8 SRAMs, 16 soft blockages and 3 partial blockages
   [INFO GPL-0101]    Iter: 363, overflow: 0.194, ... HPWL: 1656633637
   [INFO DPL-0035]  g_bank\[1\].u_bank_ram/u_macro_18      (611 such lines)
   [ERROR DPL-0036] Detailed placement failed.

Global placement spread the cells as asked (HPWL 1.657 m against 1.500 m
in r06), but the detailed placer could not legalize 611 cells, mostly the
write-bus buffers beside the banks and the ``hpf_bank_write`` counters
that must sit at the macros' write pins inside the channels. The
blockage was taken back out. A channel budget therefore has to come from
the floorplan's geometry (channel heights, aspect) or from region fences
that leave room for the bank-local cells, not from partial blockages.
