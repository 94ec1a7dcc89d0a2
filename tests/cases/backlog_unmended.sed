# The verdict queue marks an arriving verdict contended only while its spare register is full
s/entry_contended\[p\] <= !push_ready || backlog_contended;/entry_contended[p] <= !push_ready;/
