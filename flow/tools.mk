# OPENROAD SESSIONS
# glibc chooses the code of its maths functions by the processor's features, and its FMA code rounds some
# results of exp() and log() otherwise than its baseline code. The global router's costs then move by a bit,
# and a route made on one machine is not repeated on another. Every OpenROAD session of the flow therefore
# runs on the baseline code, which every x86-64 processor has. This file is an input of every stage.
BASELINE_MATHS := GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX,-AVX2,-FMA,-FMA4
OPENROAD := $(BASELINE_MATHS) THREADS=$(THREADS) openroad -no_init -exit
