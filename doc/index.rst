Weaver-CAL
==========

Weaver-CAL is the mismatch calibration engine of a four-channel wideband
receiver in ASAP7. It corrects the offset, gain and timing skew of four
four-way interleaved converters at 1.0625 GHz and trains its skew filters in
the background against a reference rebuilt from decoded data.

.. list-table::
   :header-rows: 1

   * - Document
     - Use it to
   * - `Specification <specification.rst>`_
     - understand the algorithm, the data path, the calibration loop, the
       clocking, the floorplan, the budgets and the verification plan
   * - `Interface <interface.rst>`_
     - write a testbench or a driver from the ports, the registers, the
       reset rules and the collision outcomes
   * - `Integration Notes <integration.rst>`_
     - place the block's pins against its neighbours, time their interfaces
       and the converter capture, feed the power grid, write the firmware and
       see what is not yet signed off
   * - `Design Review <design_review.rst>`_
     - see the cases that failed in the plan, their fixes and the runs that
       cover them
