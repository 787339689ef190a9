hold
aging
drain
regport
