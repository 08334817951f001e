s/return (count >= LIMIT) ? LIMIT : count + 1;/return (count + 1) % (LIMIT + 1);/
