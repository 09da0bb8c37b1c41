"""Reference model of the breakpoint pod.

Modules: frames (CRC, payload layout, frames, lanes), traffic (AXI scheduling and
checks), matchers, tracker (one port), sequencer, pod (four ports, sequencer, log,
counters; predict() runs a scenario), registers, scenario (folder reader and
writer), history (history, latency and trace). The scenario format and the API are
described in the specification's scenario page.
"""
