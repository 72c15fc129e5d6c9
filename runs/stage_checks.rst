Stage checks seen failing
=========================

The placement stage (``flow/place.tcl``) stops with a non-zero exit on four faults. Each
check was run once on a broken input, made from the placed partition of this afternoon,
and failed as intended. The broken inputs were built by hand in ``build/checks/`` and are
not kept.

============================  ======================================================  ==========
Fault                         Input                                                   Result
============================  ======================================================  ==========
constraint that matches       functional constraints plus                             exit 1
nothing                       ``set_false_path -from [get_ports no_such_port]``
unconstrained endpoint        functional constraints without ``set_output_delay``     exit 1
overlapping macro             grid database with ``u_coef1`` moved onto ``u_coef0``   exit 1
unconnected supply pin        grid database with ``u_hist``'s ``VDDARRAY!``           exit 1
                              disconnected and its connection rule removed
============================  ======================================================  ==========

The messages were::

    [WARNING STA-0366] port 'no_such_port' not found.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
    error: 2 faults in build/checks/sdc/unmatched.sdc

    Warning: There are 34 unconstrained endpoints.
    error: see build/checks/no_output_delay/reports/5_check_setup.txt

    error: macro u_coef1/u_macro overlaps u_coef0/u_macro

    error: supply pin u_hist/u_macro/VDDARRAY! is not connected

The floorplan stops on a port that no interface group names, so that a new port cannot
land on any edge unseen. When the partition gained its ``dc_in_*`` and ``dc_out_*`` ports
(LL edge values to and from the neighbours, commit c29fd97), the settings put them on the
west and east edges beside the scan ports. With ``dc_in_*`` taken out of the settings
again, the floorplan stopped::

    error: ports without an edge: dc_in_ready dc_in_valid {dc_in_data[15]} ...

The same RTL also stops the placement stage today, because the functional constraints do
not yet give the new ports a delay (36 unconstrained endpoints, ``dc_out_*`` and the
``dc_in_*`` capture flops). That is the check doing its work.

Not tried: a macro outside the core or off the manufacturing grid, an unplaced macro, and
a combinational loop or an unclocked register, which the same checks cover. The scan stage
also stops if a plain flop is left, which no run has shown.

The endpoint check leaves out inputs without a delay, because the functional constraints
give ``core_rst_n`` only a ``set_max_delay`` and the scan inputs only a false path. The
partition's first scan flops left their scan data pins open, which the same check reported
as 1,132 unconstrained endpoints on the first trial netlist. Each scan flop now shifts
from its own output until the chains are stitched.
