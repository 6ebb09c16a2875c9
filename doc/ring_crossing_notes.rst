======================================
Register Ring Crossing and Reset Notes
======================================

1. Handshake
============

The ring node on ``ring_clk`` reaches the status registers on ``clk``
through the ring bridge, a request and acknowledge handshake with held data.
The ring side keeps a request toggle and the held request (write, address and
write data). The core side keeps a seen register, the access outputs, an
acknowledge toggle and the held response (read data and bad address). The held
words have no reset. Each is loaded only in the cycle in which its own toggle
changes, and it stays stable until the other side has taken it, because the
node starts no new request before the response of the last one.

The steps of one access are listed below, with the node's take as ring edge
R0 and C1 as the first ``clk`` edge after R1.

=========  ==========================================================
Edge       Action
=========  ==========================================================
R0         request taken off the ring, slot sent empty, fields held
R1         request toggle changes, held request loaded
C2         toggle leaves the two-stage synchronizer
C3         seen register follows, ``access_valid`` and fields loaded
C4         ``access_done`` with read data from the status registers
C5         acknowledge toggle changes, held response loaded
R5 or R6   toggle leaves the four-stage synchronizer
R6 or R7   response data captured on ``ring_clk``, ``response_valid``
R7 or R8   status and data stored in the node
R8 or R9   response word on ``ring_out`` in the first empty slot
=========  ==========================================================

C5 falls 5.9 ns after R1 at most, so it is sampled at R2 or R3, and an
access with free slots is answered 8 or 9 ring cycles after its request.
The request data are captured at least two ``clk`` cycles after the toggle
can first be sampled, and the response data at least four ring cycles after,
so the 1 ns bound on the crossing paths leaves them settled.

2. Resets
=========

Each reset is synchronized into both domains by three stages and one further
register. The crossing is reset from both sides, so the ring side is held by
``ring_reset`` or ``core_in_reset`` and the core side by ``core_reset`` or
``ring_reset_core``. The ring side takes the early output of the core reset's
synchronizer, which is asserted after the third stage and released one edge
after it. The effect of each reset is listed below, in ``ring_clk`` edges
counted from the pin.

==============  =====================================  =====================================
Item            ``rst_n`` low                          ``ring_rst_n`` low
==============  =====================================  =====================================
Node            answers new requests, and one that is  forwards every word unchanged from
                pending, with ``CORE_RESET`` from      edge 5 after the fall until edge 4
                edge 4 after the fall until edge 4     after the rise, and forgets its
                after the rise                         request and response
Ring side       held in reset over the same edges      held in reset over the same edges
Core side       held from the 5th ``clk`` edge after   held over the same ``clk`` edges
                the fall to the 4th after the rise
Registers       reset to their reset values            keep their values
First service   request at edge 5 after the rise       request at edge 5 after the rise
==============  =====================================  =====================================

A request taken before the reset reaches the node is answered normally if
its access completes first. A pending request whose response and
``core_in_reset`` arrive in the same cycle is answered with ``CORE_RESET``.

3. Synchronizer Stages
======================

The stage counts are listed below with the reason for each.

============================  ======  ===========================================
Synchronizer                  Stages  Reason
============================  ======  ===========================================
Request toggle to ``clk``     2       the capture follows the first possible
                                      sample by two ``clk`` cycles (2.35 ns)
Acknowledge to ``ring_clk``   4       one more than the core reset's path into
                                      the ring domain (below)
Each reset, each domain       3 + 1   port readies are released one edge after
                                      the logic
============================  ======  ===========================================

A core reset clears the acknowledge toggle no earlier than 4.7 ns after
``rst_n`` falls. The cleared toggle therefore leaves the four-stage
synchronizer after ring edge 4 at the earliest, while ``core_in_reset`` is
asserted after edge 3, or after edge 4 if its first stage resolves late. The
reset is seen no later than the false acknowledge and has priority over it,
so the node never answers a pending request with the old held response. The
registered ``response_valid`` adds one more edge to this margin. In a ring
reset the core side clears the toggle in the same way while the node may
still run for four edges, and the false acknowledge again arrives no earlier
than the reset of the node, which discards it.

4. Minimum Reset Length
=======================

Each reset must be low for at least 8 rising edges of ``ring_clk``. Before a
domain leaves reset, the other domain's toggle must have been cleared and
must have passed its synchronizer. The conditions are listed below for the
implementation.

=========================================  ==========================================
Condition                                  Low time needed (``ring_clk`` edges)
=========================================  ==========================================
Request toggle cleared and through its     6 after ``ring_rst_n`` falls (cleared at
synchronizer before the core side leaves,  edge 6 at the latest, then 3 ``clk``
4 ``clk`` edges after the rise             edges), 5 after ``rst_n`` falls
Acknowledge toggle cleared and through     2 (cleared within 7.1 ns, through by
its synchronizer before the ring side      edge 6, ring side released at edge 4
leaves, at edge 4 after the rise           after the rise)
Status registers reset                     1 (8 ``clk`` cycles or more)
=========================================  ==========================================

The longest condition needs 6 edges, so the specified 8 edges leave a margin
of 2 edges for both resets, alone or together.
