# Routing settings of the four-lane derivative, read by flow/l4/flow.mk and
# hashed into the route and ECO stages' inputs alone.

# Passes 5 to 7 of the first try left the same 7 violations around the
# finalize stage's gated clocks at x = 83 um, at 7 minutes a pass on one
# thread (l4-route-1). The route stage stops after its fourth pass, and the
# ECO stage's new calls of the router, with the clock nets' non-default rule
# off, clear what is left.
ROUTE_END_ITER := 4
