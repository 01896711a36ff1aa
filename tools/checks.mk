# Tool commands of the project's own checks
# Each is a template that scripts/checks fills in: {files} is a file list, {top}
# the bench, {options} the words of the option templates below.

SIMULATOR ?= poppy

# Simulate from all X with the kit's cell models, on one thread each
# The models' specify blocks are left out, so every cell switches without delay.
export CHECK_SIMULATE = $(SIMULATOR) sim -nospecify --seed 1 --threads 1 --build-threads 1 -f {files} --top {top} {options}
export CHECK_SIM_ARGUMENTS = -f {arguments}
export CHECK_SIM_VCD = -vcd {vcd}
export CHECK_SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}

# Run a Tcl script in the router
export CHECK_ROUTER = $(PNR_TOOL) -exit {script}
