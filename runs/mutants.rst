Mutants after the sharper bench runs
====================================

The first whole lane run caught 23 of 30 mutants (76.7%) and 15 of 20 in control logic.
We sharpened three bench runs and changed no RTL and no draw. Backpressure now holds off an
odd frame so that its slot-full errors land on that frame's flag, BIST runs once with
``test_mode`` high, where the wrappers must keep every SRAM out of the march, and the TAP run
walks the pause and capture-exit states.

.. list-table::
   :header-rows: 1

   * - level
     - all 30, before
     - all 30, after
     - control 20, before
     - control 20, after
   * - lane
     - 23
     - 26
     - 15
     - 16
   * - top
     - 23
     - 28
     - 16
     - 16

The lane sits exactly at the bar of 26. These survivors change nothing at the ports:

- lane 19, ``item_lenslet`` after a row's last item, which the next row start reloads
- lane 23, the cap of ``lrow_done`` moved from 64 to 68, only compared with values up to 63
- lane 24, bit 0 of the sample-row counter, which never changes the compare with 11
- lane 108, the bank pipeline flush, which is always empty when the sweep starts
- top 100, a one-cycle detour of the BIST start, top 98, a reset lost only without clock
  edges, and top 102, a new sensor row before the generator ends the last one

These survivors are observable but no bench run reaches them, so they are weaknesses of the
bench:

- lane 22, lane 96 and top 3 act only when records arrive after their lenslet row started,
  which needs the lanes more than a lenslet row out of step
- top 7 clears the wrong parity's flag in lane 1 alone, and the other lanes mask it
- top 103 needs a frame cut short inside a lenslet row
- lane 102 needs BIST to start in the cycle of a row's first beat with the records missing
- lane 105 skips the row buffer's port-B march, which shows only with a faulty port B
