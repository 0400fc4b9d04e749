# OWN CHECKS
# Four-state simulation for the project's own checks. The script adds the
# files, the top and the plusargs.
CHECK_SIM = $(POPPY) sim --seed 1 --threads 4 --build-threads 4 --cache $(abspath $(BUILD))/checks/poppy
