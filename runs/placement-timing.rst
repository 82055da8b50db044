Placed timing
=============

The first placement (RTL ebf9313) missed the 740.7 ps clock by 158 ps at SS, with TNS of
-442.7 ns. The worst paths ran through the residual unpacker's second stage, from the 256-bit
window of the first stage to the split residuals:

.. code-block:: text

   The worst path runs from g_lane[3].u_lane.second_slot_shifts[55] to
   g_lane[3].u_lane.u_unpacker.residual[237], with slack -166.648. It needs a period of 907.348.
   line_ready (output)   370.70  472.77 -102.07 (VIOLATED)
   smp_valid (output)    440.70  536.99  -96.29 (VIOLATED)
   desc_ready (output)   440.70  496.48  -55.78 (VIOLATED)

Two causes were fixed in the RTL. The unpacker took a 256-bit window at the pixel's offset and then
split it by the four widths, which put a 9-level shift and a second variable shift in series. The
first stage now takes each slot's 32 bits straight from the residual field at its own running
offset, and the second stage only splits channels; the sign bit comes from a one-hot mark set once a
tile. The ready and valid outputs were ANDed with the synchronized reset, a net of about 50,000
loads. Each now has its own reset copy beside the synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - place-1
     - -158.1
     - -442.7
     - unpacker window to residual
   * - place-2
     - -34.9
     - -1.08
     - unpacker window to residual (773 ps)
   * - place-3
     - +31.5
     - 0
     - none failing

Place-2 had the first unpacker change, place-3 all of them and the port reset copies.
