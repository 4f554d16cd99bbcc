Protocol models
===============

Two Murphi models check the destage protocol and the slice lookup pipeline at
the smallest sizes at which requests collide. They are checked with Rumur, and
``model/check.sh`` builds and runs both into ``build/model/`` (4 threads each).
The script fails on any error, violated property or unfinished run.

Destage model
-------------

``model/destage.m`` describes the protocol as messages between the host, the
slice's tag state and tracker, the top's reorder buffer, write staging and read
arbiter, the DRAM controller, the page packer and the media controller. Every
message is handled atomically, and a message that its receiver does not expect
in its state is an error.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - tag store
     - 1 set of 2 ways, 3 lines that map to it, 2 sectors, ages 0 to 2
   * - host
     - 1 request outstanding, 3 writes and 1 read in a run, data values 0 and 1
   * - slice to top
     - one ordered channel of lookup results and destage reads
   * - tracker
     - 1 entry: way, tag, nominated and redirty masks, page, read data
   * - page packer
     - 2 buffers of 2 lines, page numbers 0 and 1, age threshold 1
   * - DRAM
     - up to 3 accepted accesses; accesses to one slot complete in acceptance
       order, others in any order
   * - media
     - writes a page's nominated sectors when it takes the page and
       acknowledges each page once, at any later time

Because the model has one set, each sweep visit ends a pass. Two timing facts
of the real slice are given to the model as rules of its environment. At most
one visit happens while a read-hit result travels from L1 to the top, and at
most one visit happens between the host's acceptance of a read-hit response and
the acceptance of its DRAM read of the slot (a pass takes at least 256 cycles,
and the host reads within 256 cycles).

The model checks these properties:

* A sector that is clean, or whose line is not buffered, has its latest data on
  media. A read miss finds the latest data on media.
* A line owns at most one way, a tracked way holds its line, and a write is
  accepted by DRAM only for a slot that its line owns.
* A page carries only data written by its own lines.
* The slot of a read hit holds the line's latest data when the host reads it.
* From every state a held write can proceed, every request can complete and
  every dirty line can be destaged (Rumur liveness properties).

Pipeline model
--------------

``model/pipeline.m`` is the lookup pipeline cycle by cycle. Each step is one
clock edge at which a new operation enters L0: a host write, a sweep visit, an
acknowledge clear or nothing. It contains the tag register file row that holds
sets 0 and 1, the L0 to L3 stage registers, L1 forwarding of whole rows from L2
and then L3, and the tracker whose set match is registered in L0 and combined in
L1 with the entry that the operation in L2 allocated or released. A read of the
row at the edge that writes it is an error, which stands for the register
file's undefined data.

Every operation in L1 is repeated on a sequential reference (a tag row and the
tracker, updated one whole operation at a time). The model fails when the tag
row, the tracker or the hold decision of L1 differs from the reference, and
when the register file differs from the reference while L2 is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - tag store
     - 1 row of 2 sets, 2 ways, 2 lines, 1 sector, ages 0 and 1
   * - tracker
     - 1 entry: set, way, redirty
   * - operations
     - host write, sweep visit, acknowledge clear of a busy entry, bubble

What the models leave out
-------------------------

The full sizes did not finish within five minutes, so the models were cut down.

* The destage model has one request outstanding and 1 tracker entry. With 2
  requests or 2 entries it ran past five minutes, so a page of two lines never
  fills and the page-full close is not reached. The second buffer still fills
  while the first is sent.
* The destage model has no host read after the third write and no reset, so
  the media credit rule at reset is not checked.
* The pipeline model has no host reads, no second tag row and 1 tracker entry.
  With 2 lines every write finds a way, so the held write and its replay are
  checked only in the destage model. Row mismatch in the forwarding compare is
  not checked.
* Neither model has the lookup, read or page credits, the zone allocator or
  more than one slice.

Decisions
---------

The models settle points that the specification leaves open.

* An empty filling page is never closed, so a pass without a nomination sends
  nothing when no line is waiting.
* The filling page is closed when a write is first held. Pages that fill while
  the write stays held are closed by the other two rules.
* A destage read waits for the staged writes to its slot whose lookup results
  reached the top ahead of it, and for no write that arrives later.
* DRAM treats a line read and a sector write of one slot as one address.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - destage
     - 3,235,095
     - 11,427,531
     - 70 s
     - no error
   * - pipeline
     - 3,002,762
     - 22,836,842
     - 60 s
     - no error

Counterexamples
---------------

Each fault below was put into a copy of a model, and the checker found it.
Each counterexample is written as a testbench case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Found
     - Case
   * - L1 forwards only from L2
     - a write two cycles behind a sweep visit of its row, with a bubble
       between, uses the register file read (560 states)
     - model_pipeline_tag_row_forward.txt
   * - L1 uses the registered match vector alone
     - a write one cycle behind the nomination of its line sets no redirty bit
       (1,281 states)
     - model_pipeline_nomination_match.txt
   * - a destage read waits for every staged write to its set
     - the read waits for a write held for lack of a way, and no held write can
       proceed (liveness, 3,195,039 states)
     - model_destage_read_waits_on_set.txt
   * - aging is held only by ``lk_age_hold``
     - a visit between the read hit in L1 and the hold's arrival ages the way,
       which is then allocated and written before the host reads the slot
       (677,923 states)
     - model_destage_read_hit_aging.txt

The last fault is the specification as written: a sweep visit in the few
cycles between a read hit in L1 and the arrival of ``lk_age_hold`` at the slice
raises the hit way's age to 1. The next visit, which can follow the host's
acceptance of the response by less than 256 cycles, makes the way allocatable.
The checked model holds aging in the slice from the read hit until the top's
hold arrives.
