# Verilator's makefile for one side-by-side build, run in its object folder

include $(MODEL).mk

# The testbench's main file takes over ten minutes to compile at -Os and about
# one without optimization, so it alone is built as the slow files are, with
# their precompiled header. The design's files keep -Os.
BENCH_OBJECTS := $(filter %_tb__0.o,$(VK_OBJS_FAST))

$(BENCH_OBJECTS): $(VK_PCH_H).slow.gch
$(BENCH_OBJECTS): private OPT_FAST = $(OPT_SLOW)
$(BENCH_OBJECTS): private VK_PCH_I_FAST = $(VK_PCH_I_SLOW)
