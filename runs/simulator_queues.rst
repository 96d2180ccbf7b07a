Lost pushes into arrays of queues in Verilator
==============================================

While the SDB burst unit bench was written, a push into an unpacked array of
queues indexed by a variable lost entries in Verilator. A minimal module
shows it:

.. code-block:: systemverilog

   module t4;
     typedef struct { int a; int b; } s_t;
     s_t q[3][$];
     int iq[3][$];
     initial begin
       int c; s_t s;
       c = 0; s.a = 1; q[c].push_back(s); s.a = 2; q[c].push_back(s);
       for (int p = 0; p < 3; p++) begin iq[p].push_back(p); iq[p].push_back(p+10); end
       c = 2; iq[c].push_back(5);
       $display("struct %0d (2), loop-index %0d %0d %0d (2 2 3)",
                q[0].size(), iq[0].size(), iq[1].size(), iq[2].size());
       $finish;
     end
   endmodule

============================================  ==============================
Simulator                                     Printed sizes
============================================  ==============================
Verilator 5.046 (the one on PATH)             struct 1, loop-index 1 2 1
Verilator 5.032 (Debian's)                    struct 1, loop-index 1 2 1
The four-state simulator (tools/README.rst)   struct 2, loop-index 2 2 3
============================================  ==============================

Verilator's optimizations do not change it (``-O0`` and nine ``-fno-``
options gave the same sizes). In a class method the same push kept both
entries, and a constant index kept them too.

The sign-off command runs the top-level testbench in Verilator, and that
locked bench pushes into arrays of queues by port
(``inbox[p].push_back``, ``sas_requests[p].push_back``). Its runs may
therefore lose frames or requests there, which would weaken what they check
without failing them. The bench passes in both simulators with the same
figures, and the four-state simulator keeps every push, so the design is
checked by the full stimulus there; the Verilator runs, which give
sign-off's coverage, mutants and power activity, are not known to be. The
bench is locked, so it is not changed here. The SDB burst unit bench uses
fixed arrays for that reason.
