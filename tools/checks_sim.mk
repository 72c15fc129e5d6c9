# simulator of the scan shift and reset checks
# The checks fill in {files} with a file list and {top} with the testbench. The kit's cell models
# run with their specify blocks off, so the netlists simulate without delays.
SIM_CHECK = poppy sim -nospecify +notimingchecks --threads $(THREADS) --build-threads $(THREADS) --seed 1 -f {files} --top {top}
