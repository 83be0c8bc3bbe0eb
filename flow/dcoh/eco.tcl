# B0 timing ECO on the frozen database; nothing to change yet
