# byte parities of each bank's read word, in the word stage
u_buffer.ram[*].word_odd
# failure of each request's held words
u_buffer.request[*].this_fail
u_buffer.request[*].next_fail
# failure of the read in the fold stage
u_detail.read_fail
# returned cells, zeroed after a failed read (code_out of each cell)
det_ret_codes
# failure counter and its Gray copy
u_detail.fail_count
fail_gray
# count synchronizer in clk_ring
u_ring.u_count_sync.stage1
u_ring.gray_ring
# void bit synchronizer, cleared by rst_n
u_void_sync.stage1
u_void_sync.stage2
# ring stages of the count and the void bit
u_ring.stages[19]
u_ring.stages[20]
u_ring.stages[21]
u_ring.stages[22]
u_ring.stages[23]
u_ring.stages[24]
u_ring.stages[25]
u_ring.stages[26]
u_ring.stages[27]
# ring stage that now shifts from the count instead of ring_in
u_ring.stages[18]
