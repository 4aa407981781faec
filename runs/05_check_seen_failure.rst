Run 5: the floorplan check on a bad database
============================================

``scripts/check_floorplan.tcl`` must be seen to fail. We copied run 4's
placed database into a scratch folder and turned bank 1 of lane 2 from MX to
R0 in place, so that its pins face south, away from its channel. Nothing
else changed. The check then failed on exactly that macro and exited with
status 1::

    $ TPG_CHECK_DB=<scratch>/3_place_flipped.odb openroad -exit scripts/check_floorplan.tcl
    PASS macro_orientation: u_slice_port_1.u_bank_1.u_sram is MX, wants MX
    FAIL macro_orientation: u_slice_port_2.u_bank_1.u_sram is R0, wants MX
    PASS macro_orientation: u_slice_port_3.u_bank_1.u_sram is MX, wants MX
    72 passed, 1 failed

Pointed at a database that does not exist, it stops before any check with
status 2::

    ERROR: can't read the database <scratch>/missing.odb

On run 4's own database all 73 checks pass (status 0). The tolerance for
utilization is stated in the script: the core must make the placed cells,
less repair buffers and grown by 17.5%, fill 55 to 57% with the macros
(run 4: 55.5%), and the placed figure must not exceed 57% (run 4: 53.0%).

An earlier version of the script stopped on chains that pass through
repair buffers and on a scan enable that ``repair_design`` had buffered.
It now follows chains and SCE pins through buffers to their ports.
