Placement density 0.90
======================

The top was placed once with a target density of 0.90 in place of 0.60.
Only the setting and the fact that the try was dropped are known; its report was not kept, so its figure is not known.

The flow keeps 0.60.
The hops between stations are set by where the ports and partition pins stand, so a denser placement is not expected to shorten them, and it leaves repair less room for buffers in the channels.
This expectation was not tested again.
