# =============================================================================
# units.mk: simulator command of the unit testbenches
# =============================================================================

# Four-state run, compiled and run at once, with the kit's clock-gate model.
# The simulator exits non-zero on $fatal. The file list follows the command.
# $(1): top module of the bench
UNIT_THREADS := 2
UNIT_SIM      = nice $(SIM_RUN) --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --seed 1 \
                $(SIM_CELL_MODEL) --top $(1) -f
