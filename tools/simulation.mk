#==============================================================================
# simulation.mk : simulator command of the project's own checks
#==============================================================================

# $(call simulate,TOP): a four-state run from TOP of the sources that follow.
# The kit's cell models run without their specify blocks, whose delays are all
# zero, so the netlists simulate without delays.
simulate = $(SIM) sim -nospecify --threads 1 --build-threads 1 --top $(1)
