CI from an empty build folder
=============================

``.ci/run`` linked ``build/`` to a fixed folder under ``/var/cache`` that
outlived the run. The flow's stages rerun on a hash of their inputs, so a CI
run could take an earlier run's stages and hide a missing step or input.
The script now empties its own folder (``/var/cache/batuque-tce-ci/run``)
at the start and links ``build/`` to it. A lock keeps a second run on the
same machine from emptying the folder of a running one. A ``build/`` already
in the checkout is never deleted: a link is replaced and a folder is moved
aside. Each run also gets its own temporary folder, because Yosys keeps its
merged Liberty files there between runs.

The script was run twice in a row at commit a4dfc6b with the new
``.ci/run``, in a fresh clone, as ``env -i PATH="$PATH" HOME=
FLOW_HOME=/opt/orfs/flow bash .ci/run``. Both runs rebuilt every stage and
passed. Other builds ran on the machine at the same time (load 12 to 16 on
15 cores).

.. list-table::
   :header-rows: 1

   * - Step (s)
     - Run 1
     - Run 2
   * - partition synthesis, top synthesis
     - 33.2, 36.4
     - 36.3, 40.8
   * - partition placement
     - 134.3
     - 133.4
   * - partition sign-off groups
     - 157
     - 150
   * - top sign-off groups (mostly mutants)
     - 471
     - 456
   * - wall time
     - 487.5, pass
     - 470.3, pass

The sign-off groups run beside the flow, and the top's mutants set the
wall time. The script was not run under a CI runner of its own or on a new
machine, where the apt installs would take longer.

Later runs
----------

The same command, with ``HOME`` set to an empty folder, in fresh clones of
later commits, each from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time (s)
     - Result
   * - cff7a85
     - 458.3
     - 7 passed, 0 failed
   * - 49ddebd
     - 400.1
     - 7 passed, 0 failed
   * - f8f1345
     - 531
     - 8 passed, 0 failed (with the changed partition's lock, design, bench,
       mutants and coverage; two builds and two sign-off runs of 8 threads
       ran on the machine at the same time)
