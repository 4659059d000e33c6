# ------------------------------------------------------------------------------
# tests.mk
# Targets of the benches outside sign-off
# ------------------------------------------------------------------------------

.PHONY: xprop xprop-bad

# ------------------------------------------------------------------------------
# Four-state power-up and reset
# ------------------------------------------------------------------------------

xprop:
	bash tests/xprop/xprop.sh good pass

# Each fault is built into the bench alone and must make the check fail
xprop-bad:
	bash tests/xprop/xprop.sh no_reset  fail XPROP_FAULT_NO_RESET
	bash tests/xprop/xprop.sh cfg_reset fail XPROP_FAULT_CFG_RESET
