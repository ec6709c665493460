# Simulator for the testbench runs

SIM_THREADS ?= 1

# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads 2 $(3)
