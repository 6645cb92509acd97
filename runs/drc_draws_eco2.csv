time_utc,seed,event,windows,new,threshold,union,union_with_running
2026-12-26T02:40:53Z,303,started,,,,212,212
2026-12-26T02:44:10Z,303,kept,126,68,7,212,280
2026-12-26T02:44:10Z,304,started,,,,212,280
2026-12-26T02:47:29Z,304,kept,126,44,7,212,324
2026-12-26T02:47:29Z,305,started,,,,212,324
2026-12-26T02:50:49Z,305,"stopped, waiting for a place",126,36,7,212,324
2026-12-26T02:50:49Z,306,started,,,,212,324
2026-12-26T02:54:09Z,306,"stopped, waiting for a place",126,38,7,212,324
2026-12-26T02:54:09Z,307,started,,,,212,324
2026-12-26T02:57:30Z,307,"stopped, waiting for a place",126,34,7,212,324
2026-12-26T02:57:30Z,308,started,,,,212,324
2026-12-26T03:01:06Z,308,stopped,126,30,38,212,324
2026-12-26T03:01:06Z,309,started,,,,212,324
2026-12-26T03:04:21Z,303,finished pass,126,,,280,324
2026-12-26T03:04:21Z,306,started again and kept,126,38,38,280,362
2026-12-26T03:04:41Z,309,stopped,126,22,23,280,362
2026-12-26T03:04:41Z,310,started,,,,280,362
2026-12-26T03:07:56Z,304,finished pass,126,,,324,362
2026-12-26T03:07:57Z,305,started again and kept,126,23,23,324,385
2026-12-26T03:08:02Z,310,"stopped, waiting for a place",126,24,24,324,385
2026-12-26T03:08:02Z,311,started,,,,324,385
2026-12-26T03:10:56Z,311,stopped with the scheduler,,,,324,385
2026-12-26T03:10:57Z,306,stopped with the scheduler,,,,324,385
2026-12-26T03:10:58Z,305,stopped with the scheduler,,,,324,385
