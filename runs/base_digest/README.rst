Base digests of release 2.1
===========================

``mlfq_partition.txt`` and ``mlfq_demoter.txt`` are generated files, written by
``scripts/base_digest.py`` (``make base-digest``) in release 2.1's release run, the clean
``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` at commit 16e0824
(``runs/release_2_1.rst``), and copied here unchanged. The recording run at commit
5377af5 wrote the same two files byte for byte. Each holds every instance of the routed
level with its master, location and orientation, and a hash of each GDS layer below M1.
``make check-base-digest`` compares a build's digests with these, and release 2.2's
metal-only change is to start from a base that matches them.
