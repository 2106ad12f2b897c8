# SCAN SHIFT SIMULATION
# Runs in the level's folder under build/checks/scan, which holds files.f and
# the testbench. Timing checks and specify paths are off, so the netlist runs
# from X with the kit's functional models.
SCAN_SIM = $(SIM) sim -nospecify --seed 1 --threads $(THREADS) --top scan_shift_tb -f files.f

# The netlist of the newest stitched stage, where no final.v exists yet.
SCAN_WRITE_NETLIST = $(PNR) -exit -no_splash -threads $(THREADS)
