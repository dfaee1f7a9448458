Hand-off views and their constraints
====================================

The hand-off constraints had been copies of the project's SDCs, which source a helper of the sign-off's
installation, so a chip team could not read them. ``make views`` now writes both modes' constraints from
the final database's session, with propagated clocks and every port delay referred to a named register's
clock pin, and reads each view back in a bare timing session. The run was on the database of run
signoff_4 (commit 2b2976d), on four threads, in 7 min 10 s (commit bf24d90).

==================  ================================================================================
View                Read-back result
==================  ================================================================================
abstract            class BLOCK, 288.36 x 144.18 um, 802 signal pins
pin order           674 south pins, equal to the abstract's in name, layer and x
models              802 pins equal to the netlist's ports; 1,564 arcs at both corners
constraints         no unmatched object and no untimed port in either mode at either corner
GDS                 one top cell with the abstract's outline
==================  ================================================================================

The constraints' read-back gave +80.2 ps setup and +6.0 ps hold in ``func`` and +725.0 ps setup in
``shift``, against the sign-off's +81.1, +6.1 and +727.1 ps. ``make views-case`` failed, as it must, on
a constraint naming a missing port and on ports without a delay, on two swapped south pins and on a
renamed model pin. The committed abstract, models and pin order are checked by the sign-off's rebuilt
check, which was seen to fail on a swapped pin and on a changed model value before the files were
restored.

Two points differ from the project's own constraints: the driving cells name no library, so that one
file serves both corners, and in ``shift`` ``scan_en`` is left free, since held at 1 a plain timing
session passes no clock edge through the clock gates and left 11,727 endpoints untimed.
