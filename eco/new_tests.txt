hold
