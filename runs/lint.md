# Lint of the whole design

`make lint` runs Verilator 5.046 with `-Wall` and the waivers of `flow/lint.vlt` over
every file of `flow/sources.f` and `flow/sim_primitives.f`, with `pod_top` as the top.
Before this target had a recipe, `make lint` printed nothing and passed; the pod build of
the top-level testbench was the only Verilator lint.

| Input | Result |
|---|---|
| the tree at the link receiver's distributed-RAM map | exit 0, no warning, 102 s |
| the same tree with `stop_latch.sv` widened by one bit on its power-on shift | exit 1 |

The planted input gave:

```
%Warning-WIDTHTRUNC: build/linttest/stop_latch.sv:26:16: Operator ASSIGNDLY expects 2 bits on the Assign RHS, but Assign RHS's REPLICATE generates 3 bits.
%Error: Exiting due to 4 warning(s)
```

The other three warnings are the file's intended power-up values, which `flow/lint.vlt`
waives by path and so do not apply to the copy under `build/`.
