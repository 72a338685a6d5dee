.. ----------------------------------------------------------------------------
.. runs.rst  Table of runs
.. ----------------------------------------------------------------------------

=====
Runs
=====

Each run that decided something has a record in this folder. The table
gives the stage each reached and its figures; timing is at ss_100C_1v60 in
func, with ideal clocks before a clock tree, and hold at ff_n40C_1v95 (runs 6
to 9: the worst hold of any mode and corner, from sign-off's extraction). A dash
means the stage was not reached. Run 10 (functional ECO 1 on run 9's
database) reached 0 violations in detailed routing, and the antenna repair
after it stopped on signal 11 before the route was saved; its starred figures are estimates on global routes after the func repair
(hold at ff in func). Run 11 (the same ECO with its new registers on the
scan chains) was routed and signed off without its post-route repair, on
which release 1.0's ECO stage stopped; its figures are the sign-off
command's on that database. Run 12 rebuilt release 1.0 (to run 9's figures)
and the ECO from a clean checkout on a new machine, with the ECO's own
repair and route stages after its detailed route; it was recorded with
that detailed route still running, so its starred figures are those of
the func repair on global routes, equal to run 11's. Run 13 laid out release 1.2's
tree by a new run of the flow, with the outline sized from its netlist; its
figures are the sign-off command's. Run 14 repeated it in the outline
frozen with release 1.0's RTL; its record is section 5 of run 13's. Run
15 is run 14's build carried through the sizing stage added after it; its
figures are the sign-off command's. Run 16 rebuilt run 15 from a clean
checkout to the same final DEF and the same sign-off figures.

===  ========================  ================  =========  ========  ==========  ========  =====  ==============
Run  Record                    Stage reached     WNS (ns)   TNS (ns)  Hold (ns)   Overflow  DRC    Cell area
===  ========================  ================  =========  ========  ==========  ========  =====  ==============
1    01-synthesis-settings     synthesis         -0.04      --        --          --        --     0.462 mm2 (depth 40)
2    02-placement-density      placement         -0.807     -3.61     --          --        --     0.398 mm2
3    03-trial-placement        placement         +0.685     0.00      +0.097      --        --     0.407 mm2
4    04-clock-tree             clock tree        +0.549     0.00      +0.053      --        --     0.407 mm2
5    05-clock-tree-levels      global route      +0.284     0.00      +0.063      0         --     0.407 mm2
6    06-first-route            ECO, GDS          -0.119     -0.12     -0.137      0         45     0.527 mm2
7    07-whole-trunks           ECO, GDS          -0.391     -1.08     +0.053      0         0      0.537 mm2
8    08-constant-nets          sign-off          +0.043     0.00      +0.038      0         0      0.518 mm2
9    09-late-sinks             sign-off          +0.078     0.00      +0.034      0         0      0.518 mm2
10   10-eco1                   global route      -0.555 *   -79.57 *  +0.098 *    0         --     --
11   11-eco1-scan              sign-off          -0.956     -106.6    +0.044      0         0      0.585 mm2
12   12-eco1-repair            detailed route    -0.418 *   -45.22 *  +0.113 *    0         --     --
13   13-new-run                sign-off          -0.220     -0.68     +0.037      0         0      0.588 mm2
14   13-new-run (section 5)    sign-off          -0.172     -0.23     +0.044      0         0      0.589 mm2
15   15-sizing                 sign-off          +0.114     0.00      +0.045      0         0      0.589 mm2
16   15-sizing (section 5)     sign-off          +0.114     0.00      +0.045      0         0      0.589 mm2
===  ========================  ================  =========  ========  ==========  ========  =====  ==============
