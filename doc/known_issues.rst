Known issues
============

This is the one list of misses, failing tests and unbuilt parts. Each entry gives
its reason. An entry leaves the list only when the run or test that closes it has
landed.

.. list-table::
   :header-rows: 1

   * - Item
     - Kind
     - Reason
   * - SDRAM on the bottom edge
     - requirement not met
     - CABGA381 bonds no bank 4 or 5, so the bottom edge has only bank 8, with 8 free
       balls after the flash against 57 SDRAM signals (see the pin plan)
   * - history, latency histograms, trace filter, merge, SDRAM controller
     - not built
     - specified; the RTL follows the main path
