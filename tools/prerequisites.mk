# Installed tools that make signoff runs

# Synthesis, the layout sessions and the four-state and scan simulations. The equivalence
# checker runs in CI only, so it is not listed.
PREREQUISITE_TOOLS = gatesyn $(PNR) poppy
