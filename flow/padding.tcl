source $::env(YIELD_RULES_TCL)
yield_padding
