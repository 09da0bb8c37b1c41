# Compile flags for the top-level testbench's own C++, read through MAKEFILES by the
# make that Verilator starts for each build of tb_pod.
#
# Verilator inlines every task of tb_pod into the initial block that runs the test,
# so the testbench's code lands in one coroutine of about 128,000 lines. g++ -Os
# had not compiled that file after 38 minutes; -O0 compiles it in 48 s. The
# testbench module's files are therefore compiled without optimization and without
# the precompiled header, which was built with -Os and so would not match; the RTL's
# files keep Verilator's -Os. "private" keeps the flags off the precompiled header,
# which these objects list as a prerequisite.
Vtb_pod_tb_pod__%.o: private OPT_FAST = -O0
Vtb_pod_tb_pod__%.o: private VK_PCH_I_FAST =
