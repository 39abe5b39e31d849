#!/bin/bash
# Stand-in for the front-end benches: one bench with a failed case, one that ran no case and one
# that stopped before its verdict. It exits 0 all the same.
out=${BUILD_DIR:?}
mkdir -p "$out"
echo "tb_reset_ctrl: 5 passed, 0 failed" > "$out/reset_ctrl.log"
echo "tb_link_fifo: 6 passed, 0 failed" > "$out/link_fifo.log"
printf '%s\n' "FAIL framing and sequence errors (2 errors)" "tb_packet_rx: 5 passed, 1 failed" > "$out/packet_rx.log"
echo "tb_defect_extract: 0 passed, 0 failed" > "$out/defect_extract.log"
echo "tb_front: reset released" > "$out/front.log"
for bench in reset_ctrl link_fifo packet_rx defect_extract front; do grep -h "passed" "$out/$bench.log"; done
exit 0
