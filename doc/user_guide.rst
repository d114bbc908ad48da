gresik-cts user guide
=====================

Worked example
--------------

The example builds the reduced first arrangement from a clean checkout,
runs the tool once through the flow and once in a session of its own, and
replays the change list. The tools named in the project's README must be on
``PATH``, and ``FLOW_HOME`` must point at OpenROAD-flow-scripts with its
asap7 platform. Every command is run from the top of the checkout::

    make engine
    make CONFIG=reduced PARTITION_CORES=4 -j 3 partitions
    make CONFIG=reduced placed-a
    make CONFIG=reduced tool-a
    make CONFIG=reduced judge-tool-a

The direct session reads the same files as the flow's clock-tree step. The
setup script and the mode SDCs take the view folder and the two periods from
the environment::

    export PARTITIONS_DIR=build/reduced/chip_a/views MAIN_PERIOD=675 REF_PERIOD=1000
    mkdir -p build/reduced/guide
    cp build/reduced/chip_a/placed/chip_a.odb build/reduced/guide/placed.odb

The session is saved as ``build/reduced/guide/trunk.tcl``:

.. code-block:: tcl

    lappend auto_path [file normalize tcl]
    package require gresik

    source flow/top/corners.tcl
    read_db build/reduced/guide/placed.odb
    read_sdc tests/cases/chip_a/sdc/flow.sdc
    source $platform/setRC.tcl
    source flow/top/cells.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7

    set sdc_dir tests/cases/chip_a/sdc
    set modes [list func $sdc_dir/func.sdc ref $sdc_dir/ref.sdc]
    set layer_rc {M6 {0.0298 0.0966} M7 {0.0298 0.0966}}

    set skew [build_clock_trunk -clock_ports {clk ref_clk} -modes $modes \
      -corners {slow fast} -setup_script flow/top/corners.tcl -cells $trunk_cells \
      -out build/reduced/guide/trunk -jobs 4 -layer_rc $layer_rc]
    puts "build_clock_trunk: worst skew $skew ps"

    set skew [report_trunk_arrivals -clock_ports {clk ref_clk} -modes $modes \
      -corners {slow fast} -setup_script flow/top/corners.tcl -jobs 4 \
      -layer_rc $layer_rc -plan build/reduced/guide/trunk/plan.txt \
      -out build/reduced/guide/arrivals.tsv]
    puts "report_trunk_arrivals: worst skew $skew ps"

The replay is saved as ``build/reduced/guide/replay.tcl``. It reads a
fresh copy of the placed database and does not load the package:

.. code-block:: tcl

    source flow/top/corners.tcl
    read_db build/reduced/guide/placed.odb
    source build/reduced/guide/trunk/changes.tcl
    write_def build/reduced/guide/replay.def

Both are run, and the two DEF files are compared::

    openroad -no_init -no_splash -threads 4 -exit build/reduced/guide/trunk.tcl \
      > build/reduced/guide/trunk.log 2>&1
    grep -h 'worst skew' build/reduced/guide/trunk.log
    grep -h '^#' build/reduced/guide/trunk/rounds.tsv build/reduced/guide/arrivals.tsv
    openroad -no_init -no_splash -exit build/reduced/guide/replay.tcl \
      > build/reduced/guide/replay.log 2>&1
    cmp build/reduced/guide/trunk/trunk.def build/reduced/guide/replay.def
