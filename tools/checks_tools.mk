# simulator of the project's own checks
CHECK_SIMULATOR := poppy
CHECK_SIM_THREADS := 4

# $(call CHECK_SIM_RUN,top,files,plusargs)
CHECK_SIM_RUN = $(CHECK_SIMULATOR) sim --threads $(CHECK_SIM_THREADS) --seed 1 -nospecify --timescale 1ns/1ps \
    +define+FUNCTIONAL $(addprefix +define+,$(DEFINES)) --top $(1) $(2) $(3)
