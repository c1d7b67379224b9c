# Poppy runs of the own checks in tests/

POPPY_FLAGS = --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1

# $(call check_sim,TOP,FILE LIST,LOG,PLUSARGS,INCLUDE FOLDER) compiles and
# runs a testbench at once, in four states from an unknown start, and keeps
# its output in LOG. It exits 1 on $error, which every testbench of the
# checks raises on a miss.
check_sim = poppy sim -f $(2) --top $(1) $(POPPY_FLAGS) $(if $(5),+incdir+$(5)) $(4) > $(3) 2>&1
