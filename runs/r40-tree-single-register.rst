==================================================================
r40: single-register leaf nets in the tree stage (stopped)
==================================================================

Commits ``88319cd`` and ``c17c6b4`` changed the tree stage for the stray
register of runs r38 and r39 (bank 5's ``end_queue[0][3]``, alone on
``clkbuf_6_42__f_core_clk_regs`` 864 um away): the centring of leaf buffers
(``flow/clock_buffers.tcl``) also moved buffers with a single register,
and the bypass of the builder's delay buffers moved from the balance to
ahead of the centring. Both outlines were restarted at the tree stage in
their r39 clones, 7 threads each.

.. code-block:: text

                                       r39               r40
   single-register buffers moved       -                 1 (g_port[5].u_head_buffer/delaybuf_4_core_clk, 336 um)
   clock buffers centred (base)        95                97
   end_queue[0][3] after the tree      on clkbuf_6_42__f, 864 um away, in both
   setup after the route stage, base   +0.40 ns          +0.40 ns
   setup after the route stage,        +0.46 ns          -0.43 ns
     reduced

The register still stood alone on its level-6 buffer after the tree stage,
so the change did not reach its cause. The reduced outline's worst path
at global route ran from port 13's ingress to bank 6's SRAM write data,
with the SRAM's clock arriving 0.66 ns before the launching register's. Both runs were stopped
after global route and the tree stage went back to r39's form (commit
``f1fcbc9``). The ECO stage's rule for the register (commit ``004e017``)
hangs it on the nearest leaf net of the register tree instead; on r39's
routed base it picks ``clknet_leaf_560_core_clk_regs``, 37 um away.
