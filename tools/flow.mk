# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
VIEW_TOOL ?= openroad

# synthesis script, settings through the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# placement and routing stages
PNR_RUN = $(PNR_TOOL) -exit

# equivalence of the placed netlist with the RTL
EQUIV_RUN = tools/equiv.sh

# The router writes no images, so OpenROAD draws the stage's DEF.
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit

# The kit's dont-use list, and the scan flops, which replace the plain flops after the floorplan
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# cell counts of the synthesis report, all standard cells and logic cells without buffers, tie and delay cells
SYNTH_COUNT = awk '$$3 ~ /^sg13g2_/ && $$3 !~ /IOPad/ { all += $$1; if ($$3 !~ /_(buf|tiehi|tielo|dlygate)/) logic += $$1 } \
  END { printf "standard cells %d, logic cells %d\n", all, logic }'

# every tool that the build and CI call must be on the PATH
TOOL_COMMANDS = $(SYNTH_TOOL) $(PNR_TOOL) $(VIEW_TOOL) eqcheck poppy
tool-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: tool-check
