# The team's tools, for the prerequisites check that opens make signoff

# laypnr is named itself, since LAYPNR is left empty when it is not on the path.
PREREQUISITE_COMMANDS += $(GATESYN) $(EQCHECK) $(POPPY) $(or $(LAYPNR),laypnr)
