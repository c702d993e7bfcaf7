# Tests of the protocol layer and the target responder

The two test files were written from the host word stream and command error
sections of the interface document, its transport frame section and the
trace readback section, and from the host software specification, before
the code under test was read. `tests/host/test_protocol.py` tests the
protocol layer of `dci_host`, and `tests/responder/test_responder.py` starts
the `dci_responder` binary on two temporary Unix socket paths, acts as the
co-simulation harness on its front-end socket and drives its control socket.
Frames and socket messages are built byte by byte in the test file.

## Runs

The code under test is that of commits badf6cf (protocol layer) and d895d84
(responder), merged into this branch as 4becb7c. The runs were made with
Python 3.11 and pytest 9.2.0, and the responder was built by
`make responder` (gcc, C11, -O2).

```
PYTHONPATH=host:model build/venv/bin/python -m pytest -q tests/host/test_protocol.py
256 passed in 0.74s
make test-host PYTHON=build/venv/bin/python
299 passed in 3.16s
make test-responder PYTHON=build/venv/bin/python
59 passed in 3.80s
```

`test-host` also runs the library's own tests, which account for the 43
tests beyond the 256 of the protocol file. The responder tests were run
five more times in a row on the same merge, each time with 59 passed, in
2.84 to 3.13 s. Since they take a few seconds, `make ci` runs
`test-responder` right after `responder-smoke`, which builds the binary.

## Failure on broken copies

Each file was run against copies of the code under test of 4becb7c with one
fault planted, through `DCI_RESPONDER` or `PYTHONPATH`. The copies were kept
in the build folder and are not committed.
Every planted fault was caught, as listed below.

| Code | Planted fault | Tests failed |
|---|---|---|
| protocol layer | `new_session()` leaves the header word out of its count | 5 of 256: every `test_new_session_drops_partial_group`, `test_new_session_cuts_trace_readback`, `test_new_session_twice` |
| protocol layer | trace word 0 is checked for bit 31 only, not bits [31:12] | 4 of 256: `test_trace_word_0_upper_bits` for bits 12, 20 and 30, `test_trace_word_0_upper_bits_in_later_feed` |
| protocol layer | work request length limit 4,097 | 1 of 256: `test_work_request_out_of_range[length_4097]` |
| responder | binding numbers compared unsigned (`binding < newest`) | 5 of 59: `test_binding_wrap_zero_newer_than_all_ones` and four serial-number cases |
| responder | `forget` answers `ok` and keeps every key | 2 of 59: `test_forget_accepts_binding_0_after_987`, `test_rate_nak_repeats_with_seed` |

The first responder fault was planted as follows.

```
 static inline int binding_older(uint32_t binding, uint32_t newest)
 {
-    return (int32_t)(binding - newest) < 0;
+    return binding < newest;
 }
```

A missing responder binary fails every responder test in its fixture, and a
missing `dci_host` package fails the collection of the protocol file. Both
were seen before the code existed on this branch (57 errors, and one
collection error).

## Readings of the specification

Where the specifications leave a point open, the tests take the reading
below or leave the point out.

| Point | Reading taken |
|---|---|
| count returned by `new_session()` | the words of the partial group, its header included |
| `word` of `ErrorWord` | the whole upstream error word |
| position in an error text | the word's index in the stream since the parser was made, counted from 0 or 1 |
| header fields of a transport frame | big-endian, as every multi-byte field on the wire |
| ACK sequence | the next sequence expected, one above the last accepted frame |
| `set PORT seed VALUE` | restarts the port's generator, so the same frames meet the same draws |
| answer delays | ns of a rule or setting times 1,000 in the ps field, 0 without one |
| `read` answer | two characters a byte, spaces between them ignored |

The following points are not tested: a word count of 0 for a memory command
or a record count of 0 for a trace read, a `rule` on `all` ports (whether
each port gets its own count or the ports share one), whether the `delay`
setting counts in `delayed`, whether a duplicate's bytes count in `bytes`,
DATA or HALT of a newer binding before its CONNECT, and a front-end socket
closed in the middle of a message. The raw socket front end is not run,
because no NIC is attached.
