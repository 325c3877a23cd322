# Simulator command of the project's own scan shift and reset checks, which
# fill in {files}, an argument file, and {top}, the bench. The netlists
# carry no timescale, and their cells' timing checks stay off.
SIM_CHECK = $(SIM) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 4 --seed 1
