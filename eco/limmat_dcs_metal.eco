# Limmat-DCS functional ECO on the spares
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
# Release 2.0 is the base, and no change is listed yet: make eco-metal refuses an empty list.
