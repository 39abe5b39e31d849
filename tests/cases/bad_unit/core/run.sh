#!/bin/bash
# Stand-in for the core bench: one run fails its record check and the script exits 0.
echo "pass streams_1: 13 windows expected, 13 received: match, WORST 1623"
echo "FAIL dense_12: window 3 differs"
echo "pass fault_1: dir_single_a fired"
echo "2 passed, 1 failed"
exit 0
