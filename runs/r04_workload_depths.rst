r04: throughput at three queue depths
=====================================

``make depth`` (tests/depth.sh) ran on commit 551c2d1. It copies the RTL
three times with ``CHANNEL_QUEUE_DEPTH`` set to 2, 9 and 14, since the bench
cannot override parameters, and runs the workload, backpressure and hotspot
runs of the bench on each copy in Verilator. The workload is uniform random
64-byte reads from all eight ports, offered faster than the channels take
them, against controllers that take one read per three cycles with an
allowance of 15 credits; 2.4 reads per cycle is 90% of that peak.

::

   depth  reads_per_cycle  workload   backpressure  hotspot
   2      2.611            pass       pass          pass
   9      2.597            pass       pass          pass
   14     2.580            pass       pass          pass

Every depth reaches the 2.4 reads per cycle that the specification asks
for. The backpressure run at depth 2 withholds credits while writes are part
way through the channel, and the hotspot run keeps one channel saturated
with reads from seven ports while the eighth sends writes to it; both pass,
so a write is served at every depth. The cause of the small fall at larger
depths was not looked into. The whole run took 2 minutes 9 seconds at 4
threads.
