# OWN CHECKS

# Gate-level runs of the project's own checks: four states from an X start, no timing, and a
# fixed thread count so that runs beside the layout keep their share of the machine.
# $(call checks_sim,FILE_LIST,TOP,PLUSARGS) compiles and runs at once; exit 0 is a clean run.
CHECKS_SIM_THREADS := 4
checks_sim = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECKS_SIM_THREADS) $(3)
