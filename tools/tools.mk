# THREADS
# Pinned, so that runs repeat exactly
THREADS := 8

# SYNTHESIS
# gatesyn runs tools/synth.tcl; the words after it are name and value pairs (see README.rst)
SYNTHESIS = gatesyn tools/synth.tcl threads $(THREADS)

# LAYOUT
# laypnr runs one OpenROAD script a stage, from the repository's root
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION AND EQUIVALENCE
SIMULATION = poppy
EQUIVALENCE = eqcheck

# Commands of these tools that make ci calls, for .ci/run to look for
CI_TOOLS += gatesyn laypnr poppy eqcheck

# The versions enter every stage's stamp, so a new release of a tool redoes its stages
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version)
