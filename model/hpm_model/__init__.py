from .constants import HASH_MASKS, SEED_RESET
from .records import Record, pack_link, unpack_link, far_address, near_address, split_address
from .sketch import Report, Sketch, Slice, row_index, split_index, report_time, run_epochs
from .top import (BloomFilter, CandidateHeap, Candidate, Descriptor, FreeFrameQueue, RecentList, Top,
                  bloom_indexes, launch_order)
from .copy import (CopyEngine, CopyTiming, DirtyTracker, FarMemory, MigrationResult, NearMemory, check_commit,
                   commit_after_write, line_data, read_sees_write, simulate_migration)
from .figures import records_per_cycle, workload_passes
from .slice_cycle import SliceCycle, Tracker
from . import constants, slice_cycle, timing
