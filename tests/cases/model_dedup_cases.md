# Duplicate drop cases from the model checks

Each case below comes from a counterexample or a decision of the two Murphi models (Model Checking of the Duplicate Drop)
and is to become a testbench case. Sequences are given at full size (11 bits, window 52). The expected
verdicts of the protocol cases are in `model_dedup.hex`, which `model/make_cases.py` writes from the
reference model, under the channel named in the table. Every case starts from empty windows.

## 1 Protocol cases

The stimulus of each protocol case is listed below in arrival order, as plane:sequence.

| Case | Channel | Stimulus | Expected | Model variant |
|---|---|---|---|---|
| D1 late first copy on its own plane | 12 | 0:1100, 0:1047 | forward, drop (too old) | protocol_late_copy_own_plane |
| D2 late copy on the other plane | 11 | 0:1000, 0:1053, 1:1000 | forward all three | protocol_late_copy_other_plane |
| D3 copy exactly 52 apart on the other plane | 3 | 0:300, 0:352, 1:300 | forward, forward, drop | protocol_late_copy_other_plane |
| D4 jump of 1,023 on one plane | 9 | 0:5, 0:1028, 0:1029 | forward all three | protocol_long_gap |
| D5 jump of 1,024 on one plane | 10 | 0:5, 0:1029, 0:1030, 0:2000, 0:2001 | forward, drop, drop, drop, forward | protocol_long_gap |
| D6 plane silent across a wrap | 5 | 1:10, then 0:11 to 0:2070 modulo 2,048, then 1:17, 1:23, 0:23 | all of plane 0 forwarded, then drop, forward, drop | protocol_no_invalidation |
| D7 other window kept at 52, emptied at 53 | 6 | 0:500, 1:552, 0:501, 1:554, 0:500 | forward all five | protocol_no_invalidation |
| D8 nominal plane silent | 13 | 0:1500, 1:1500, 1:1501, 1:1560, 0:1561, 0:1560 | forward, drop, forward, forward, forward, drop | protocol_no_invalidation |
| D9 bounded loss, duplication and reordering | 20 to 22 | 3,000 sequences each, one plane silent for a stretch in 21 and 22 | every sequence that arrives is forwarded exactly once | dedup_protocol |

D2 and D7 show the behaviour that the specification states for copies more than 52 sequences apart. D5
shows a gap of 1,024 or more sequences, which the specification does not address: the messages from 1029
to 2000 are all dropped, because the valid window reads them as old.

## 2 Pipeline cases

The pipeline cases check the decisions of the pipeline model in the RTL. They need the top-level bench,
with the write-back cycle observed inside forwarding.

| Case | Stimulus | Check | Model variant |
|---|---|---|---|
| P1 header during an egress stall | backlog in the RX FIFO, `out_ready` of forwarding held low until the output buffer is full, released for one cycle, then low for 20 cycles | no header leaves the RX FIFO while `in_ready` is low, and every write-back falls 5 cycles after its header's FIFO read | pipeline_header_not_gated |
| P2 beats back to back | messages arriving on the link at full rate into an empty RX FIFO, so the core catches up with the visible write pointer | beats 1 to 5 reach forwarding in the cycles right after the header, and the write-back stays at cycle 5 | pipeline_beat_gaps |
| P3 sustained rate | backlog of 200 messages with the egress always ready, then a stall of 20 cycles and release | 8 cycles per message before the stall, and the next header read in its 8-cycle slot from the sixth ready cycle on | pipeline_buffer_8 |
| P4 one channel back to back | backlog on one channel, sequences s, s, s+1, s+1, ... on planes 0, 1, 1, 0, ... at full rate | verdicts as the reference model gives them (every second message dropped), no window read in a write-back cycle | pipeline_short_messages |
| P5 drops behind a held message | one accepted message held in the output buffer by a stall, then six duplicates of it and one new message | the held message leaves whole and first, the duplicates never leave, the new message follows | dedup_pipeline |
