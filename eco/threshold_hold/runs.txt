aging
drain
regport
