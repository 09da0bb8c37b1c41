Breakpoint pod specification
============================

The pod watches four AXI4 ports of a multi-FPGA prototype (64-bit data, 40-bit
addresses, 8-bit IDs). Each port arrives on its own LVDS link as one 320-bit record
per prototype cycle. The pod rebuilds every burst, keeps the outstanding
transactions of every ID in on-chip tables, checks each beat and completion against
the port's conditions, and sequences the hits of all four ports. The final hit
drives the prototype's clock-stop input within 1.5 µs and freezes the history, and a
filtered trace goes to an SDR SDRAM. The host reaches everything over a USB FIFO
bridge.

The device is the LFE5U-85F-8BG381.

.. toctree::
   :maxdepth: 1

   spec/clocks_resets
   spec/link
   spec/link_receiver
   spec/port_path
   spec/context_pipeline
   spec/matchers
   spec/matchers_design
   spec/sequencer
   spec/sequencer_design
   spec/history_trace
   spec/history_design
   spec/trace_design
   spec/host
   spec/budgets
   spec/io_timing
   spec/timing_checks
   spec/planted_faults
   spec/units
   spec/tracking_model
   spec/scenarios
   interface
   host_sim_transport
   pinout
   floorplan
   design_review
   verification
   known_issues
