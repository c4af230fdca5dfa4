# Pair flag loaded from the wrong phase
s/pair_now <= (phase == PAIR);/pair_now <= (phase == PREPARE);/
