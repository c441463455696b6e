r28: make signoff from a clean clone of 4e8e183 (release 1.1, then ECO 1), lost unfinished
=============================================================================================

r28 is the single run that release 1.2 asks for: ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12``
from a clean clone of commit 4e8e183 in ``/work/r28``, beside the project folder so that the lock
is compared, with an empty build folder, started at 02:33 UTC. ``make signoff`` runs release 1.1's
steps (``signoff-release``: final, hand-off, the pair's flow, both sign-offs, the own checks) and
then ECO 1's (``signoff-eco1``). Later commits changed only documents, records and
``doc/interface.rst``'s text, none of which a stage reads.

Stops and resumes
-----------------

- 03:29 to 04:32: its release detailed routing (``5_2_route``) was held with SIGSTOP at its start,
  while r27's ECO routing ran beside it; each needs about 30 GB, and the machine has 47 GB.
- 05:11: stopped by hand, about 40 minutes into that detailed routing, to free memory for r27's
  sign-off runs.
- 05:47: resumed with the same command from the kept build folder. The stamps of synthesis,
  floorplan, placement and the clock tree were up to date; the routing stamp covers global and
  detailed routing together, so global routing ran again.

The run was cut at the end of that working day, in its release detailed routing. The machine was
then replaced, and its build folder went with it, so r28 cannot be resumed. Run r29
(``runs/r29_clean.rst``) starts the same work again from an empty build folder.

Digests so far
--------------

The flow's digest table (first 20 hex digits of each stage's database), against r27's rebuild of
release 1.1 from a clean clone of 7d3c0e9:

::

    stage            r28                    r27
    3_3_place_gp     d47dd13ac02213e10985   d1297a7de336fd1cde7b
    3_5_place_dp     2230806352ba44b6d679   2230806352ba44b6d679
    4_1_cts          191ff98495a2a2551dbb   191ff98495a2a2551dbb
    5_1_grt          bdb85280fad676d00011   6617f7d336566b10b4b8   (first run)
    5_1_grt          91276fbf6a7f4f328c1c                          (after the resume)

Detailed placement and the clock tree are equal to r27's. Global placement's and global routing's
table entries differ between runs, as the first ``5_1_grt`` entry differed between r24 and r26 while
every later database was equal. The run was lost before it showed whether its later databases equal
r27's. r26's digests were not kept, so equality with r26 can be shown only through r27's figures,
whose release 1.1 sign-off figures equal r26's (``runs/r27_eco1.rst``).
