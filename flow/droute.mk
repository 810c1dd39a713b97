# -----------------------------------------------------------------------------
# droute.mk : detailed routing settings
# -----------------------------------------------------------------------------
# Kept apart from route.mk, so that a change here restarts the flow at
# detailed routing and not at global routing.

# Detailed routing is bounded, so that a layout that has not converged still
# reaches the ECO stage, whose router continues the repair. On the present
# outline the base revision went 54,366 / 32,298 / 30,508 / 10,985 / 4,776 /
# 2,855 / 2,068 / 1,683 in its first eight rounds, at about 4 minutes a round
# from the sixth on, still falling (run R14). Ten rounds would have left some
# 1,500, so the bound is twenty.
export DETAILED_ROUTE_END_ITERATION = 20
