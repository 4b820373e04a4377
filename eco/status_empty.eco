# Limmat-DCS functional ECO: STATUS empty counts the skid buffers
#
# make eco-metal maps this list onto free spare cells of the routed base, the nearest of each
# kind to the pins it joins, and routes only the nets whose pins change. Each line holds one
# change, and '#' starts a comment:
#
#   gate NAME KIND PIN=SOURCE ...   a spare of KIND (a kind of the spare groups: inv, buf, and2,
#                                   nand2, nor2, nand3, nor3, aoi22, oai22, ao22, dff) takes the
#                                   function; its output names a new net eco_*, and inputs left
#                                   out stay on the group's tie net
#   rewire INSTANCE PIN SOURCE      an input pin of a placed cell moves to SOURCE
#
# A SOURCE is INSTANCE/PIN for the net on that pin in the base, port:NAME for the net behind
# the port's buffer, or a new net eco_*. Sources are resolved on the base before any pin moves.
# Names are the routed netlist's, with hierarchy written as dots and without escapes.
#
# The change: u_alloc.qm_empty also requires that no skid entry is valid and that no
# descriptor is transferred at a port on the edge. Each entry's flop gives its complement on
# QN, and a port transfers where initN_valid and initN_ready are both high.

# No transfer at ports 0 and 1, and at ports 2 and 3
gate idle01 aoi22 A1=port:init0_valid A2=port:init0_ready B1=port:init1_valid B2=port:init1_ready Y=eco_idle01
gate idle23 aoi22 A1=port:init2_valid A2=port:init2_ready B1=port:init3_valid B2=port:init3_ready Y=eco_idle23

# Some entry held, or a transfer
gate held0 nand3 A=u_ingress.g_port[0].entry_valid[0]$_DFF_P_/QN B=u_ingress.g_port[0].entry_valid[1]$_DFF_P_/QN C=u_ingress.g_port[1].entry_valid[0]$_DFF_P_/QN Y=eco_held0
gate held1 nand3 A=u_ingress.g_port[1].entry_valid[1]$_DFF_P_/QN B=u_ingress.g_port[2].entry_valid[0]$_DFF_P_/QN C=u_ingress.g_port[2].entry_valid[1]$_DFF_P_/QN Y=eco_held1
gate held2 nand3 A=u_ingress.g_port[3].entry_valid[0]$_DFF_P_/QN B=u_ingress.g_port[3].entry_valid[1]$_DFF_P_/QN C=eco_idle01 Y=eco_held2

# The old condition, or a transfer at port 2 or 3
gate busy nand2 A=eco_idle23 B=u_alloc.qm_empty$_DFF_P_/D Y=eco_busy

# Join the four terms
gate free01 nor2 A=eco_held0 B=eco_held1 Y=eco_free01
gate free23 nor2 A=eco_held2 B=eco_busy Y=eco_free23
gate empty and2 A=eco_free01 B=eco_free23 Y=eco_qm_empty_d

# The flop takes the new term
rewire u_alloc.qm_empty$_DFF_P_ D eco_qm_empty_d
