# Hand-off views

The files of this folder are written by `make handoff-commit` from the views
that `make handoff REVISION=base|deep` and `make handoff-compare` build from the
final layouts: for each revision its LEF abstract, the port timing models of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, its pin list and the models'
checks against flat timing, and the comparison of the two pin lists. Each file
says in its first lines that it is generated and by what. `doc/integration.rst`
describes them.
